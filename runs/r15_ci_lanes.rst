Run 15: CI in lanes
===================

CI (``.ci/run``, which runs ``make ci``) took 43 minutes in the dry run of
release 1.0 (commit c060083), one step after another, against the
requirements' aim of 30. Release 1.1 adds the ECO, its layout checks and
its own checks, which alone would add about 40 minutes at that pace.

Where the time went
-------------------

The step times of that dry run, from the files each step wrote:

=====================================  ===========  ===================================
Step                                   Minutes      Bound by
=====================================  ===========  ===================================
Function checks (lock to mutants)      6.5          mutants, 6 of it
Flow to detailed routing and fill      5            placement, clock trees, routing
Early check                            3            sign-off's SDC checks
Layout checks (routing, grid, slack)   15           sign-off's routing check, 14.8
Own checks                             10           worst paths 4.3, clock and Gray
                                                    reports 2.3 each
=====================================  ===========  ===================================

No step waits for another except through its inputs: the function checks need
only the sources, the layout checks and own checks only the routed layout, and
the ECO only the routed 1.0 layout.

Change
------

``make ci`` now runs each step as a make target that writes its status and
log to ``build/ci/`` and always ends, and runs the steps with ``make -j 6`` in
lanes, where a step follows the one ahead of it in its lane:

- the function checks of 1.0, then those of the ECO;
- the 1.0 flow, then its early check and its own checks one after another,
  and beside them its layout checks;
- after the 1.0 flow, the ECO, then its layout checks, and beside them its
  own checks one after another.

No check was dropped. The summary line counts passed, open and failed steps
as before. In the first dry run two lanes rewrote the same stamp file at once
and one rename failed, so each make process now writes its own temporary
stamp.

Result
------

The dry run of ``.ci/run`` on a clean clone of commit 3496225 with an empty
``HOME`` ended with 27 passed, 0 open and 0 failed in 26 minutes 40 seconds
(``real 26m39.840s``), against 43 minutes for the 20 steps of 1.0 before.
The lanes, from the start at 09:06:20:

====================================  ========  ============  ==========================
Step                                  Start     Seconds       Lane
====================================  ========  ============  ==========================
signoff-function                      09:06:20  358           function
eco-signoff-function                  09:12:18  422           function
route (synthesis to fill)             09:06:20  318           1.0 layout
signoff-layout                        09:11:38  948           1.0 layout checks
signoff-early                         09:11:38  216           1.0 own checks
1.0 own checks, eleven                09:15:14  70 to 251     1.0 own checks, in turn
eco-layout (patch to fill)            09:11:38  293           ECO
eco-signoff-layout                    09:16:31  989           ECO layout checks
ECO own checks, nine                  09:16:31  2 to 233      ECO own checks, in turn
====================================  ========  ============  ==========================

The longest lane is the flow, the ECO and the ECO's layout checks: 318 +
293 + 989 s, 26.7 minutes. Sign-off's routing check of the ECO takes most of
its 989 s, and no step of the project's can shorten it. The first dry run of
the lanes (commit 759ab73) found the stamp race and ran the ECO's
equivalence check without an answer (run 14); it was stopped after 33
minutes to leave the machine to run 16.
