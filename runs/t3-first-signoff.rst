..
   ---------------------------------------------------------------------------
   t3-first-signoff.rst: first sign-off runs of the routed tile
   ---------------------------------------------------------------------------

==============================
T3: First sign-off of the tile
==============================

The routed tile went through three whole sign-off runs. The first failed
power and IR because the power workload named a run that the bench did
not list under that name, and it caught 8 of 30 mutants.

The report lines of the first run on the mutants read as follows.

.. code-block:: text

   FAIL  mutants      0 of 2 items passed, 651 s
           fail all: 26.667 % (at least 85), 8 of 30 caught
           fail control: 65 % (at least 70), 13 of 20 caught
           note: survivor 0 (all): rtl/tile/tile_update.sv:139:
                 u_update.g_state[11].follow_hot[1] stuck at 0

The survivors sat in per-state and per-link logic that random rules seldom
reach: the destination compare of one link for one state, one state's
class bit, the run length of one repetition unit, and the write decode of
one configuration word. The bench was then given runs that sweep links,
units and class selects over every state and read every word back.

The third run passed timing, layout, DRC, LVS, power and IR.

==========================  ==========  ==========
Figure                      Run 1       Run 3
==========================  ==========  ==========
Setup slack SS              +23.5 ps    +29.4 ps
Hold slack FF               +10.7 ps    +9.7 ps
Clock skew                  19.0 ps     20.3 ps
Power (virus, TT)           \-          7.68 mW
IR drop                     \-          0.23%
Router violations           0           0
DRC violations              0           0
Mutants caught (all)        8 of 30     19 of 30
Mutants caught (control)    13 of 20    18 of 20
==========================  ==========  ==========

Still failing in run 3: the mutant bar of all modules, the structure check
on seven inputs that the tile never reads (``cfg_wdata[30:25]``, which no
configuration field uses, and ``class_vec[31]``, the empty class), and the
record of the figures. The unread inputs are now listed with their
reasons. The DRC deck ran on 36 of the die's 91 windows, and 30,199
markers in rules that stock blocks also break were not judged.
