Drivers on long nets across the SRAM rows
=========================================

After the timing ECO the worst setup path of the layout still crossed the lower SRAM row on
unit-size gates, and the margin on ``sample_clk`` rested on the one inverter that the ECO had
sized up. That path is the write-enable logic which the functional ECO rewrites, so the
repair steps of the flow had to leave drivers fit for such nets by themselves.

Cause
-----

The only slew and capacitance limits that repair saw were the kit's Liberty limits: 2.5 ns
on every pin, and 300 fF on a unit output. Less the flow's margin of a fifth, a unit gate
into 200 fF at 1.2 ns is legal, so repair left such gates as they were. Where a net broke
the limits, repair met them with unit buffers placed about a millimetre apart. Timing repair
touches only paths short of slack, and at placement the path to ``write_enable[3]`` had
1.03 ns to spare.

The SRAMs block Metal2 to Metal4, so a net whose ends lie on both sides of a row runs
through the row's centre gap or round its end. Global placement counts only the distance
between the pins and places the ends of such a net above and below the same SRAM, up to 700
um from the gap. One net on that path was 168 um between its pins and 222 fF as estimated,
since the route runs 560 um to the gap and back. The report below lists the unit drivers on
nets of 60 fF or 250 um and more. Every fifth of them crossed a row.

Global-route estimates then read long nets lower than the extraction does. On the committed
layout the loads of nets between 60 and 400 fF came out 35% higher at sign-off than at
global route (median), and about 85% higher at the 90th percentile, against 0 to 17% for the
placement estimates. Repair after global routing therefore saw the least of the problem.

Fix
---

``flow/repair_limits.tcl`` sets a limit of 0.75 ns, about a tenth of the sample period, on
the data paths of both clocks. The floorplan stage sets it, so every later stage reads it from
the floorplan's constraints, and ``flow/cts_post.tcl`` sets it again when it reads the
constraints after the tree. Every repair step (after global placement, after the tree and
after global routing) holds data pins to 0.6 ns with the flow's margin. The limit is the
flow's own. The committed constraints and sign-off keep the Liberty limits, and clock nets
keep the tree's own slew aim.

After global placement repair now resizes 525 cells and inserts 4,540 buffers in 2,454 nets,
against 497 cells and 3,428 buffers in 1,593 nets before. The routed cell area grows by 4.6%.

``scripts/net_slews.tcl`` reports the data-net slews of a stage at the slow corner, from the
flow's estimates or from a SPEF. It runs through the flow's ``run`` target, with
``NET_SLEWS_DB``, ``NET_SLEWS_SDC`` and ``NET_SLEWS_PARASITICS`` naming the stage's database,
its constraints and ``placement``, ``global_routing`` or a SPEF. The lines below come from
sign-off's slow-corner extraction of the committed layout and of the new one:

.. code-block:: text

   before: data nets with a slew over 1.00 ns: 347
     2.432   188.8   654.4    1      sg13g2_a22oi_1         u_ring_read._0776_ (u_ring_read._0207_)
     1.820   121.2   530.2    1      sg13g2_o21ai_1         u_ring_write._0468_ (u_ring_write._0129_)
   unit drivers on nets of 60 fF or 250 um and more: 1473, 281 of them across an SRAM row

   after: data nets with a slew over 1.00 ns: 0
     0.988   150.0   863.7    1      sg13g2_nor2_2          u_trigger.g_config\[0\].u_gate._02_
     0.797   125.4   832.8    1      sg13g2_buf_1           load_slew14200 (net13933)
   unit drivers on nets of 60 fF or 250 um and more: 197, 12 of them across an SRAM row

The columns are slew (ns), load (fF), distance between the outermost pins (um), fanout, a
mark for a net that crosses a row, and the driver.

Results
-------

The stages were built from commit 6fdf189 with ``make gds``, and read with the report above.
The figures after routing are sign-off's (``signoff run --only slack,electrical``). Before
routing, clocks are ideal at placement and propagated at global route. Setup is at the slow
corner and hold at the fast corner. The column before is the committed flow, whose placement
and global route we built again and found identical, and whose routed layout is the timing
ECO's.

=====================================  ===========  ===========  ============  ==========  ===========  ==========
Figure                                 Placement    Placement    Global route  Global      Routed       Routed
                                       before       after        before        route       before       after
                                                                               after
=====================================  ===========  ===========  ============  ==========  ===========  ==========
worst data-net slew (ns)               1.459        0.746        1.626         0.597       2.432        0.988
data nets over 0.75 ns                 866          0            364           0           839          4
data nets over 1.0 ns                  160          0            82            0           347          0
unit drivers on long nets              1,420        110          1,402         136         1,473        197
the same across an SRAM row            280          7            281           10          281          12
setup WNS ``sample_clk`` (ns)          0.680        0.951        0.809         0.801       0.413        0.982
setup WNS ``pipe_clk`` (ns)            0.746        0.661        0.449         0.654       0.505        0.588
hold WNS (ns)                          0.049        0.054        0.099         0.100       0.054        0.048
``write_enable[3]`` setup slack (ns)   1.028        1.625        1.426         1.476       0.679        1.343
cell area (um2)                        513,648      537,717      543,992       569,009     544,091      569,025
utilization                            50.3%        51.2%        51.5%         52.4%       51.5%        52.4%
=====================================  ===========  ===========  ============  ==========  ===========  ==========

The routed layout before is the one that passed sign-off after the timing ECO, whose setup on
``sample_clk`` was -0.052 ns without it. On the new layout the ECO stage found no end within
its margin of 0.1 ns, changed no cell and routed no net again (its own timing read 0.492 ns).
Global routing ended with no overflow, the router with no violation and no antenna fault. The
floorplan check, the equivalence check of the placed netlist and the early sign-off pass.
The path to ``write_enable[3]`` now has no slew above 0.40 ns:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        1    0.188    0.318    0.319    5.095 ^ rebuffer11878/Y (sg13g2_inv_4)
        1    0.096    0.303    0.483    5.578 v rebuffer11877/Y (sg13g2_inv_2)
        1    0.122    0.394    0.403    6.798 ^ load_slew8773/X (sg13g2_buf_2)
                                         1.343   slack (MET)

What failed or went unchecked
-----------------------------

- Four nets still end between 0.75 and 0.99 ns after extraction, because the global-route
  estimates read their load low. The estimates were not calibrated against the extraction.
- Hold at the fast corner is 6 ps lower, at 0.048 ns into an SRAM data pin, inside the
  flow's hold margin.
- The flow checks no hold from ``scan_en``. With ``scan_en`` left free in shift mode, its
  paths into the read-data registers of ``g_ring[4]`` read -0.002 ns of hold at the fast
  corner on the new layout, where the committed layout passed, so a shift mode that times
  ``scan_en`` needs hold repair on those paths in the flow.
- Only ``slack`` and ``electrical`` of sign-off were run on the new layout. DRC, LVS,
  antennas, IR drop, the clock check and a full ``make signoff`` were not.
