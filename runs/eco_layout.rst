Overrun ECO on the routed layout
================================

The ECO revision ``titlis_lac_eco`` is built by ``make eco-gds`` from the base revision's final
database. The stage synthesizes the RTL with ``eco/rtl.patch`` applied, finds the gates that the
base layout lacks (``scripts/eco_diff.py``), copies them in and routes what changed
(``eco/apply.tcl``), and repairs the copied logic (``eco/timing.tcl``) before the flow's final
stage streams the GDS. Macros, clock tree, grid, outline and pins stay as they are.

The figures below come from the layout built at commit 632d6fe on the base layout of that
commit, and from ``signoff run signoff/titlis_lac_eco.toml --only
frozen,equiv,structure,crossings,placement,routing,antenna,slack,electrical,clocks,goals`` on it,
with the base revision's bench in place of the patched one, which was not yet written.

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

===========================================  ============  ============  ===============
Trial                                        Setup before  Setup after   Cells by repair
===========================================  ============  ============  ===============
gates in the channel only                    -16.485       0.058         105 buffers
gates in their registers' band               -2.415        0.066         30 buffers
hold only where missed, every net weighed    -3.003        0.069         2 buffers, 7 sized
===========================================  ============  ============  ===============

Setup is the repair's own timing at the slow corner, with the kit's extraction scaled as
sign-off scales it.

Sign-off
--------

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 85 s
           note: clock_tree: frozen.except allows 8 changes
   PASS  electrical   19 of 19 items passed, 223 s
   PASS  slack        39 of 39 items passed, 224 s
   PASS  routing      6 of 6 items passed, 269 s
   PASS  equiv        6 of 6 items passed, 274 s
   PASS  clocks       16 of 16 items passed, 374 s
   figures: cells_added=134 cells_moved=1 cells_removed=65 cells_resized=7 nets_rerouted=375

=======================  =====================  =====================
Figure                   Base revision          ECO revision
=======================  =====================  =====================
Setup, func, slow (ns)   0.461                  0.188
Hold, fast (ns)          0.028                  0.031
Cells added / moved      -                      134 / 1 (at most 150 / 300)
=======================  =====================  =====================

The worst setup path of the ECO revision runs from ``capture_ctrl.state[0]`` to the enable of a
bus clock gate. The equivalence job of CI's kind on the ECO's final netlist against the patched
RTL gave ``EQUIVALENT (exit 0)``. The scan shift simulation passed through all eight chains
(4,957 flops), and the hand-off views of both revisions have the same outline and 212 pins on
the same layers and places.

Not run here: the patched bench, its coverage and mutants, power and IR drop, DRC and LVS of the
ECO's GDS. The full sign-off of both revisions is in the run table.
