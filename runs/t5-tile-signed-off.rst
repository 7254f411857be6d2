..
   ---------------------------------------------------------------------------
   t5-tile-signed-off.rst: whole sign-off of the tile on the frozen RTL
   ---------------------------------------------------------------------------

================================
T5: Tile sign-off on frozen RTL
================================

The tile was rebuilt on the frozen RTL of commit 60bf0b3 and run through the
whole sign-off with ``--record``, which wrote ``runs/signoff.csv``. Since T4
the bench had been strengthened (27 of 30 mutants and 20 of 20 in control
logic), the seven unread inputs had been listed with their reasons, the
snapshot queue's assertion had given way to the scoreboard, and the late
hold threshold had been planted as a fault.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 1324 s
   PASS  mutants      2 of 2 items passed, 1634 s
   PASS  power        3 of 3 items passed, 1860 s
   PASS  ir           2 of 2 items passed, 1892 s
   PASS  faults       1 of 1 items passed, 715 s
   SIGNOFF PASS nfa_tile: 27 passed; not applicable: frozen, macros,
         antenna, rebuilt, levels, goals, record

The figures are those of T4 within the record's tolerance: setup slack
+29.4 ps at SS, hold +9.7 ps at FF, 7.68 mW at the power virus and 0.23%
of IR drop. The DRC deck ran on a sample of the die's windows, and markers
in rules that stock blocks also break were not judged.
