Release 1.3 of ul_cwm
=====================

Commit
------

Release 1.3 is release 1.2 with the third functional ECO of commit COMMIT:
the RTL and bench patch ``eco/port_reset.patch``, applied after
``eco/read_ahead.patch`` and ``eco/frame_rules.patch``, the function match of
``flow/eco_diff.py``, the repair kept to new cells and timed in the modes in
which sign-off times each path (``ECO_SIGNOFF_MODES=1``), the constraints of
the new crossing in ``constraints/tod_port_resets.sdc``, the configuration
``signoff/ul_cwm_eco3.toml`` and the views in ``views/eco3/``. Its final DEF
has the SHA-256 sum DEFSUM.
SIGNOFF_SENTENCE

What changed
------------

- A port reset no longer reaches the port's copy of the time of day, which
  only the ToD reset handshake clears. The first frame that a port takes after
  its reset is stamped and combined, where every earlier release dropped it
  as ``PORTn_NO_TIME`` (design review B11).
- The ToD capture reads each port's reset level through a two-flop
  synchronizer and counts a port in reset as holding, so a ToD reset ends
  while a port whose link is lost has its clock stopped (C1).
- The port reader declares its flush signals before their use and states its
  checks without implication. Its logic is unchanged, and the context-list
  proof reads it again.
- The bench runs ``flush_long`` and gains ``resume_ports``, ``resume_time``
  and ``clock_stop``, which reset each port, the ToD and the core alone in
  mid-traffic and start a frame in the first cycle after each reset ends, the
  ToD case and two others at the core period of 0.709 ns. Each prints the
  frames lost after the reset. The counter proof is bound into the design's
  own counter block and covers all 55 counters.
- The interface states what a port reset does to the port's time, the bounds
  of a ToD reset in each port, the rules for a port clock that stops at a
  loss of link, and the resets to apply after scan shift.

FIGURE_TABLE

Open
----

OPEN_LIST
