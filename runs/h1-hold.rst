..
   ---------------------------------------------------------------------------
   h1-hold.rst: hold cells of the engine by class and cause
   ---------------------------------------------------------------------------

=============================================
H1: Hold cells of the engine by class
=============================================

E3 had 3,870 hold buffers among its 16,662 cells. They cost area, power
under the virus and drop in the west spine, where the worst VSS node of E3
sat among them (``hold10557`` at x 12.2 um, section 3 of the IR record).
``make engine-hold-classes`` (``scripts/hold_classes.tcl``) traces each hold
buffer to its launching and capturing register or port, and times the path
again with every hold buffer taken out, on the final clock tree. Nothing was
left unclassified.

1 Classes
=========

The classes of E3's hold buffers are listed below. Failed, inside and past
count the buffers on paths that failed hold before repair, met it within the
15 ps margin, or already met the margin. Skew is the launch less the capture
clock arrival at FF.

==============================  =====  =====  ===================  ===========  =======  ==================================================
Class                           Cells  Mode   Failed/inside/past   Worst FF ps  Skew ps  Cause
==============================  =====  =====  ===================  ===========  =======  ==================================================
Scan hops, top chains 16 to 18  1,294  shift  728 / 465 / 101      -32.8        -20.8    chains stitched by placement before the tree, so
                                                                                         neighbours hang on branches that part near the root
Scan ports                      17     shift  9 / 0 / 8            -33.4        -20.7    as the stream ports
Stream input ports              787    func   781 / 4 / 2          -42.6        -20.4    minimum input delay 0 from the mean register, late
                                                                                         capture with no common path credit
APB ports                       81     func   72 / 9 / 0           -9.6         -6.0     input buffer straight into the register
Tile to top, ``cfg_rdata``      439    func   83 / 81 / 275        -13.6        -110     tile pin 110 ps ahead against 95 ps of insertion at
                                                                                         FF, mostly padding
Tile to top, ``event_*``        444    func   0 / 115 / 329        +0.5         -114     padding only
Event buffers                   274    func   0 / 39 / 235         +8.5         -16      padding only
SRAM pins                       402    func   230 / 99 / 73        -26.6        -0.8     the SRAM needs 50 ps of hold, its drivers give
                                                                                         43 ps of clock to output
Crossings                       7      func   0 / 6 / 1            +12.5        -5       margin only
Other top registers             125    func   0 / 44 / 81          +1.0         -6       mostly padding
==============================  =====  =====  ===================  ===========  =======  ==================================================

By mode, 1,311 buffers serve the shift mode and 2,559 the functional mode.
Only 1,911 of them sit on paths that failed hold before repair. Of the 2,212
cells that the repair on global routes added, 2,040 sat on paths that
already met the margin.

2 Fixes
=======

Each row below adds to the one before, in reruns of the clock tree to the
end from E3's placement at four threads (whose baseline differs from E3's
eight-thread run).

=============================================  ==========  ======  =========  ===============  ============
Run                                            Hold cells  Cells   Area um2   Hold SS / FF ps  Setup SS ps
=============================================  ==========  ======  =========  ===============  ============
Baseline                                       2,743       15,548  2,529      32.4 / 12.9      37.3
Missed ends only on the global routes          1,801       14,606  2,445      32.9 / 9.3       46.9
Top chains restitched by clock leaf            1,141       13,894  2,371      28.5 / 9.4       36.2
Delay cells in hold repair                     660         13,533  2,313      24.9 / 8.6       31.8
=============================================  ==========  ======  =========  ===============  ============

The flow takes the first and the third (commit 93358fb). The repair on
global routes now mends only the ends that miss the margin, and both hold
repairs may use the kit's delay cells (HB1 to HB4), which give two to three
times a BUFx2's delay in one cell. The restitch by clock leaf was left out:
it leaves the buffers that repair put on the old scan nets without loads,
and removing them needs a check of its own that did not fit.

On the 262-state engine with the fitted wire RC of C1, the hold cells went
from 2,581 to 1,092 with these changes (13,891 cells in all), with hold at
FF +10.0 ps and setup at SS +32.7 ps by the flow's own extraction. The
release run R1 found hold at FF -3.1 ps on the sign-off's extraction, which
the hold ECO of commit 5f24a85 mends on the routed layout (26 cells); the
release run R4 signs off the result with hold +7.4 ps at FF, and R5 with
+4.8 ps.

3 Not done
==========

* Clocking the SRAMs two tree levels earlier saves about 110 cells, but the
  skew over both levels then rose to 108 ps at SS.
* Feeding the stream port registers' clock gates one tree level higher
  saves about 170 cells and put the port registers 45 ps ahead of the mean,
  near the sign-off's 50 ps port skew limit.
* The tile pins could aim at the mean of their own spine registers at both
  corners, which would remove most of the padding between tiles and top.
