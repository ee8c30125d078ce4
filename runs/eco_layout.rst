Overrun ECO on the routed layout
================================

The ECO revision ``titlis_lac_eco`` is built by ``make eco-gds`` from the base revision's final
database. The stage synthesizes the RTL with ``eco/rtl.patch`` applied, finds the gates that the
base layout lacks (``scripts/eco_diff.py``), copies them in and routes what changed
(``eco/apply.tcl``), and repairs the copied logic (``eco/timing.tcl``) before the flow's final
stage streams the GDS. Macros, clock tree, grid, outline and pins stay as they are.

The trials below were judged in the working checkout with ``signoff run
signoff/titlis_lac_eco.toml --only ...`` on each layout. The final figures come from the
fresh clone of commit eb1745d that the run record *Closure from a clean checkout* describes.
Release 1.1 built the ECO revision again on the corrected base layout, with new flops only on
strongly driven clock leaves; its figures are in the run record *Link layer fix and release
1.1*.

Difference
----------

Both netlists are simulated with 32,768 random words on every register, port and SRAM output,
drawn alike for a source of either netlist. Counters' and pointers' words are drawn zero, all
ones or near either in some patterns, since uniform words hardly ever turn on their wide
decodes: a first try with uniform patterns missed a real change behind a 12-bit all-zero
decode. A register, macro or clock-gate input whose signature changes is rewired, and the
patched netlist's gates behind it are copied back to the first net that the base layout already
has. The patch changes 38 register inputs and needs 132 gates, 8 of them the counter's flops.
The same run against the unchanged RTL found no change.

Placement
---------

The first trial put every new gate at the mean of the pins it joins and kept it to the channel
between the SRAM rows. The gates of ``capture_ctrl``'s registers then sat in the channel, and
their nets ran round the lower row:

.. code-block:: text

   ECO: before, worst setup slack at the slow corner -16.4847 ns, hold at the fast corner 0.0551 ns
   ECO: repaired, worst setup slack at the slow corner 0.0581 ns, hold at the fast corner 0.0827 ns
   ECO: repair added or resized 162 cells

A gate now keeps to the band of the registers that its logic ends at, found back from those
registers through the new gates: 58 gates went below the rows and 74 into the channel. Each
input is wired to the existing net with the function whose nearest pin lies closest, among
nets with fewer than eight loads. The first version weighed only the first 40 of the nets
with a function, so the counter's resets hung on the root of the sample reset tree and broke
its capacitance limit.

Repair
------

Repair works to Liberty's limits and the specification's constraints, which the base layout
meets with more in hand than the repair's margins, so it touches the ECO's nets alone. The
layout tool pads ends that meet hold narrowly, which added 19 buffers on base paths into the
SRAMs in the second trial; hold is now repaired only where an end misses, and none did.

The first full sign-off of that layout then failed its parasitics: the new flops were
created with bare brackets in their names, where the database escapes them, so the SPEF did
not name their pins. With that mended, sign-off found two more faults. The new flops stood
beside the bus registers, 700 um from the pointer leaves they joined, and the leaf's slew
reached 156 ps against 150 ps at the typical corner. And a copied AND-OR pair sat halfway
between the counter and the bus register on unit drivers, so a spare-byte input missed setup
by 0.050 ns, where the repair's own timing had read +0.084 ns. The flops now stand beside their
leaf's driver, a gate's loads weigh four times its drivers in its first place, and repair keeps
0.2 ns of setup in hand.

===========================================  ============  ============  ===============
Trial                                        Setup before  Setup after   Cells by repair
===========================================  ============  ============  ===============
gates in the channel only                    -16.485       0.058         105 buffers
gates in their registers' band               -2.415        0.066         30 buffers
hold only where missed, every net weighed    -3.003        0.069         2 buffers, 7 sized
flops by their leaf, gates by their loads    -0.898        0.218         1 buffer, 10 sized
===========================================  ============  ============  ===============

Setup is the repair's own timing at the slow corner, with the kit's extraction scaled as
sign-off scales it.

Sign-off
--------

The fresh clone's ``make signoff``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 112 s
   PASS  slack        39 of 39 items passed, 200 s
   PASS  clocks       16 of 16 items passed, 373 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS titlis_lac_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: cells_added=133 cells_moved=2 cells_removed=64 cells_resized=10 nets_rerouted=397

=======================  =====================  ==============================
Figure                   Base revision          ECO revision
=======================  =====================  ==============================
Setup, func, slow (ns)   0.461                  0.265
Hold, fast (ns)          0.028                  0.036
Cells added / moved      -                      133 / 2 (at most 150 / 300)
=======================  =====================  ==============================

The 133 added cells are the 132 copied gates and flops and one buffer of the repair. The new
flops are on ``clknet_leaf_128_sample_clk`` (``lost_blocks[5:0]``) and
``clknet_leaf_127_sample_clk`` (``lost_blocks[7:6]``). The ECO revision's worst setup path runs
from a reset synchronizer through the copied select of ``capture_ctrl.valid_pairs``. The
equivalence job of CI's kind on the ECO's final netlist against the patched RTL gave
``EQUIVALENT (exit 0)``. The floorplan and scan check passed on the routed layout with the
sample-clock chains at 392, 394, 394 and 393 flops, the scan shift simulation passed through
all eight chains (4,957 flops), the four-state reset run passed on the RTL, the synthesized and
the final netlist, and the hand-off views of both revisions have the same outline and 212
pins on the same layers and places. The kit's extra DRC rules were not run on this GDS.
