..
   ---------------------------------------------------------------------------
   index.rst: table of layout and sign-off runs
   ---------------------------------------------------------------------------

====
Runs
====

.. sectnum::

1 Run table
===========

Each run that reached a stage worth recording is listed below, newest last.
Setup slack is at SS and hold slack at FF unless the stage has ideal clocks,
where hold is also at SS. Area is the placed standard-cell area. A dash marks
a figure that the stage does not give. The commit column names the commit
whose sources the run read, or the commit that followed when the sources
were not yet committed. T1 and E1 read the sources of commit fff10cb and
5be2f09, T2 to T4 those of fff10cb, and E2 the RTL of 8674219 with the flow
of dd80743. T5 read the sources of 60bf0b3, the frozen RTL. The project's own checks
ran as F1 (tile of T4, engine before E2) and F2 (tile of T5, engine of E3,
flat timing, IR maps and targets only). E3 is the rebuild on the RTL of 02c9090 with the grid of
98d95bc, judged only by a partial sign-off of power, IR and DRC with the
setup and hold of its own final stage.

======  ==========  ===============  ========  ========  ========  ========  =====  =========  ========================
Run     Level       Stage reached    WNS (ps)  TNS (ps)  Hold      Overflow  DRC    Area um2   Record
======  ==========  ===============  ========  ========  ========  ========  =====  =========  ========================
T1      nfa_tile    detailed place   +58.0     0         +23.8     0         \-     4,097.6    `t1-states`_
E1      nfa_engine  detailed place   -195.2    -5,552    -19.9     \-        \-     \-         `e1-config-read`_
T2      nfa_tile    global route     +3.2      0         +8.8      0         \-     4,306.5    `t2-grid`_
T3      nfa_tile    sign-off         +23.5     0         +10.7     0         0      4,306.5    `t3-first-signoff`_
T4      nfa_tile    sign-off         +29.4     0         +9.7      0         0      4,306.5    `t3-first-signoff`_
T5      nfa_tile    sign-off PASS    +29.4     0         +9.7      0         0      4,306.5    `t5-tile-signed-off`_
E2      nfa_engine  sign-off         +67.3     0         +11.4     10 edges  0      2,523.3    `e2-first-signoff`_
E3      nfa_engine  power, IR, DRC   +58.3     0         +12.8     1 edge    0      2,645.0    `e2-first-signoff`_
======  ==========  ===============  ========  ========  ========  ========  =====  =========  ========================

.. _t1-states: t1-states.rst
.. _e1-config-read: e1-config-read.rst
.. _t2-grid: t2-grid.rst
.. _t3-first-signoff: t3-first-signoff.rst
.. _e2-first-signoff: e2-first-signoff.rst
.. _t5-tile-signed-off: t5-tile-signed-off.rst
