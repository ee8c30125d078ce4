Release 1.3: spare pool and a metal-only ECO
============================================

Release 1.2's base layout had no spare cell, and its ECO revision added
147 cells and moved 2, so each revision needed its own base layers.
Release 1.3 puts a pool of spare cells into the base revision and builds
the ECO revision from the base's final layout in Metal1 to Metal5 and
their vias alone. Function, outline, pin map, timing targets, power goal,
scan and hand-off views stay as they were. The plan is in the
specification (ECO readiness) and its review in the design review (Spare
pool plan review, rows S1 to S4).

The pool
--------

``flow/spares.tcl`` builds the pool after global placement, before the
scan stitch and the clock trees, so the spare flops become tree sinks and
chain links like any other flop. General clusters stand at the registers
of each band and slice, and write clusters beside the registers that
decide a block's fate (``valid_pairs``, ``state``, ``open_slot``, the
write bus and the commit pointer). Picture: blue marks are unused spares,
red the spare gates that the ECO wired, yellow the spare flops that took
the lost-block counter (``runs/spares.png``, from the fresh run below).

.. image:: spares.png

The pool's table by type and band comes from ``scripts/spare_table.py``
on that run's final DEFs and is given in the README.

Trials
------

The ECO stage was run in metal-only mode (``make eco-gds
ECO_VARIANT=metal`` at the time) on each base. The slack is the stage's
own, from one extraction scaled for the slow corner, worst over all path
groups. Before is after routing the wired spares, after is after the
stage's repair rounds.

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 12 12

   * - Trial
     - Pool and ECO stage
     - Pool
     - Before (ns)
     - After (ns)
   * - T1
     - Draft pool: a 21-cell cluster a band and slice, 42-cell clusters per
       48 registers of ``ring_write``, ``capture_ctrl`` and ``packer``.
       Area mapping, no repair.
     - 1,040 gates, 52 flops
     - -11.39
     - not run
   * - T2
     - Write clusters by band and slice from T1's first places (channel
       slices 0 to 3: 1, 4, 2, 1; south slices 2 and 3: 4, 1), buffer
       repair in four rounds.
     - 926 gates, 63 flops
     - -3.84
     - -0.70
   * - T3
     - T2 with larger drives in the write kit, the refinement of the
       assignment and swaps to larger drives.
     - 978 gates
     - -3.28
     - -1.18
   * - T4
     - Write clusters along each unit's registers in its band (4, 1 and 5).
       Buffers only on nets over 80 um.
     - 852 gates, 54 flops
     - -5.18
     - -5.77
   * - T5
     - Write clusters beside register groups (``valid_pairs`` 2, ``state``
       1, ``open_slot`` 1, bus data 4, commit pointer 1), buffers within
       60 um of the driver.
     - 810 gates, 51 flops
     - -6.10
     - -0.77
   * - T6
     - T5 with the timed mapping, stepped stage floors and no buffer on a
       buffer's net.
     - the same
     - -6.79
     - +0.02
   * - T7
     - T6 with three ``valid_pairs`` clusters.
     - 852 gates
     - not read
     - -0.31
   * - T8
     - T6 with a smaller general kit and seven pins a tie cell. Gates that
       the change had freed were not repaired until repair counted them as
       the ECO's own, then -0.72; with moves to nearer spares, -0.79.
     - 738 gates
     - not read
     - -1.73
   * - T9
     - T6 with moves to nearer or larger spares in repair.
     - 810 gates, 51 flops
     - not read
     - +0.156
   * - T10
     - T9 with seven pins a tie cell.
     - 810 gates, 51 flops, 270 ties
     - not read
     - +0.042
   * - T11
     - T10 with six pins a tie cell in the north band (release 1.3).
     - 810 gates, 51 flops, 278 ties
     - -6.48
     - +0.152

T1 showed where the change's gates want to be: 63 in south slice 2
(``capture_ctrl``) and 57 in channel slice 1 (the write bus), with the
nearest free spare a median 58 um and at most 724 um away. In T2 to T5
the worst paths all ended at ``u_capture_ctrl.valid_pairs``, through
about 4 ns of the base's own logic and then ten or more spare stages of
0.2 to 0.6 ns each, with 0.03 to 0.09 pF of wire between clusters. More
spares near those registers did not help by themselves (T7), and neither
did buffers on short nets, which cost more than the weak driver (T4). The
step that closed it was the timed mapping (T6): the cone is mapped against
the base layout's arrival at each net it reads and the required time at
each pin it drives, so the late ``capture_ctrl`` signals meet few gates.
The repair then moves a gate on a slow stage to a free spare of its type,
or of a larger drive, where that shortens its wires (T9).

T9 put the placed design at 52.04% against the floorplan check's 52%,
because the 312 tie cells (six pins each) and the repair buffers of the
placement came out above it. Seven pins a tie cell (T10) gave 51.9% and
270 tie cells. A smaller kit in the north band instead overflowed one
edge in global routing and was dropped.

On T10's base, from a fresh clone, sign-off failed ``parasitics`` on one
net at every corner:

::

  FAIL  parasitics   0 of 3 items passed, 218 s
        fail slow_1p08V_125C: 1 of 31662 loaded nets have no or partial
        parasitics (unrouted or open?): spare_north_4_general_low_74

The net is a tie net of a north cluster, routed from the tie cell through
Metal2 and a short Metal3 jog to seven spare inputs. Sign-off's routing
and LVS checks passed on the same layout, and the flow's own extraction of
the final database gives the net one resistor tree over all eight pins.
Sign-off's extraction, on the database that it builds from our DEF, gave
the pin beyond the Metal3 jog a network of its own, with no resistor to
the rest. We did not change the check or its input. The north band went
back to six pins a tie cell (T11), where no net has that shape, and
``parasitics`` passed on both revisions. The cause in the extraction was
not found, so any later layout can meet it again. The results move by several
tenths of a nanosecond between pools that differ little, since every
stage from placement on changes with them, so each pool was judged by a
whole run to the ECO and not by its area alone.

The fallback
------------

The all-layer ECO on the same base (``make eco-gds ECO_VARIANT=fallback``)
wires a free spare of each cell's type within 60 um of its first place and
adds the rest. On release 1.3's base it put 74 gates on spares and added
64, with the counter on spare flops, and its repair added 3 cells and
sized others as in release 1.2. It was built on each trial base before the metal-only
build.

Timing of the base
------------------

With the pool in place the routed base missed hold at the fast corner by
6 ps on an SRAM read address (``g_ring[5].u_sram.u_macro/B_ADDR[7]``,
-0.0061 ns by the timing ECO's extraction). The estimates before routing
had not shown it. The timing ECO now gives a hold buffer to any end that
misses hold on the routed wires, with 0.03 ns in hand, and legalizes and
routes it with its resized cells. It added one ``buf_2`` and read +0.052
ns after routing.

Sign-off
--------

A fresh clone of 64d12c7 ran ``make signoff SIGNOFF_ARGS=--record`` with an
empty build folder. The base revision and the fallback passed every part:

::

  SIGNOFF PASS titlis_lac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS titlis_lac_eco_fallback: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO revision's part stopped at once, because its output folder held
files that an earlier, stopped run in a clone at the same path had
written (``SIGNOFF ERROR: ... holds files that signoff did not write``).
It ran again in the same clone with that folder removed:

::

  SIGNOFF PASS titlis_lac_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks passed on all three: routed utilization, clock skew and SRAM
clock slew, TopMetal2, ``scan_en`` in shift, the floorplan and scan check
of each layout, the scan shift through every chain (5,000 flops), the
four-state reset simulation and the equivalence jobs (the ECO revision's
with 8 spare flops renamed by the map and the unused spares set aside).
``make eco-cases`` (spare mapping, the band without ``a22oi_1``, the STOP
sweep and its mutant) and the hand-off views passed too.
``make eco-spare-map-cases`` ran apart, in the working checkout on the same
layouts (21 min 45 s): every bad map and the untied spare were refused, and
the traded map ended as inconclusive after 1,262 s with
``u_ring_write.lost_blocks[0]`` named as suspect.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure (slow corner unless named)
     - Release 1.2, base
     - Release 1.3, base
     - Release 1.3, ECO
     - Release 1.3, fallback
   * - Workload power (mW)
     - 21.81
     - 22.47
     - 22.56
     - 22.49
   * - Setup, func (ns)
     - +0.411
     - +0.736
     - +0.150
     - +0.364
   * - Setup, shift (ns)
     - +1.067
     - +1.119
     - +0.677
     - +0.730
   * - Hold, fast (ns)
     - +0.056
     - +0.054
     - +0.049
     - +0.053
   * - Utilization
     - 52.47%
     - 53.21%
     - 53.21%
     - 53.21%
   * - Cell area (um2)
     - 569,595
     - 588,482
     - 588,482
     - 588,524
   * - Static IR drop
     - 0.046%
     - 0.046%
     - 0.046%
     - 0.046%
   * - Placed cells
     - 30,765
     - 32,049
     - 32,049
     - 32,047
   * - Cells added, moved, removed, resized
     - -
     - -
     - 0, 0, 0, 0
     - 67, 2, 69, 9
   * - Nets routed again
     - -
     - -
     - 502
     - 403

Sign-off's ``frozen`` check on the ECO revision, against the base
revision's final DEF:

::

  ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes,
  clock_tree 0 changes, base_layers 0 changes,
  layer/TopVia1 0 changes, layer/TopMetal1 0 changes

Worst paths
-----------

``make path-table REVISION_SIGNOFF=build/signoff-eco`` in the fresh clone
gives the ECO revision's worst ``sample_clk`` endpoints at the slow corner
(``func``):

.. list-table::
   :header-rows: 1
   :widths: 12 36 36 8 8

   * - Slack (ns)
     - Start point
     - End point
     - Stages
     - Crosses SRAM row
   * - +0.150
     - ``spare_channel_2_general_flop_18``
     - ``spare_channel_1_write3_3_flop_42``
     - 9
     - no
   * - +0.206
     - ``u_capture_ctrl.state[0]``
     - ``u_capture_ctrl.valid_pairs[10]``
     - 21
     - no
   * - +0.303
     - ``u_packer.word_valid``
     - ``u_ring_write.g_bus[1].bus_data[24]``
     - 18
     - yes, lower
   * - +0.336
     - ``u_pipe_reset_seen.u_sync.q``
     - ``u_capture_ctrl.valid_pairs[8]``
     - 26
     - yes, lower and upper

The first is the lost-block counter's increment between two of its spare
flops, which stand in three slices of the channel (0 to 2), so the
counter's wires are long where release 1.2 placed its new flops side by
side. That is why the ECO revision gives up 0.59 ns of setup at slow in
``func`` and 0.44 ns in ``shift`` against its base. Release 1.2's ECO gave
up 0.07 ns. The fallback gives up 0.37 ns. ``pipe_clk`` keeps +0.827 ns,
and hold at the fast corner moves from +0.054 to +0.049 ns.

Extra DRC rules and the strict antenna deck
-------------------------------------------

Both GDS of release 1.3 (copies of the working build's final layouts,
whose DEFs equal the fresh run's byte for byte) were checked by hand
outside ``make signoff``. The kit's extra rules ran through the sign-off
command with ``signoff/titlis_lac_drc.toml`` (``--only drc``, ``-D
layout=...`` for each revision), three cores each, side by side:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - GDS
     - Rules
     - Markers
     - Time
   * - Base revision
     - 862
     - 0
     - 1,904 s
   * - ECO revision
     - 862
     - 0
     - 1,940 s

The stricter copy of the kit's antenna deck that sign-off's notes give
(made at run time outside the project) ran in KLayout on one core. It found no
violation on the ECO revision's GDS (8 min 16 s) or on the base
revision's (8 min 58 s). A first run on the trial T10's ECO GDS, before the
north band's tie change, also found none (20 min, with the other decks
beside it). Density was not checked.

What failed or was not checked
------------------------------

- The first sign-off run of the metal-only build failed ``frozen``,
  because ``[frozen] layers`` listed the layers that the change may touch.
  It names the layers that must not change (TopVia1 and TopMetal1), and
  the base layers are kept by ``base_layers``.
- The swapped-map case of the equivalence job ends as inconclusive after
  the checker's time budget, with a swapped flop named as suspect, not as
  a counterexample. A trade of two names changes no logic, and the checker
  pairs registers by itself, so the job does not prove the map. Sign-off's
  own equivalence passed on the ECO revision independently of the map.
- Density rules were not run.
- The extra DRC rules and the strict antenna deck ran on copies of the
  working build's GDS, not on the fresh run's. The DEFs are equal byte
  for byte; the GDS files differ only in their date stamps.
