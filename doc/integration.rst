==============================
Titlis-LAC integration notes
==============================

Titlis-LAC is delivered as one hard block, ``titlis_lac``, placed between
the probe front end to its south and the USB 3 PHY wrapper to its north,
with the chip's controller to its east. The outline and pin map were
frozen at RTL freeze and hold for both revisions, the base revision
``titlis_lac`` and the ECO revision ``titlis_lac_eco``.

Outline and pins
================

The core is derived in the specification under Floorplan and was frozen at
RTL freeze at 2,988.96 x 854.28 um. The core sits 10.08 um (21 sites)
inside the east and west edges and 11.34 um (3 rows) inside the north and
south edges, so the block is 3,009.12 x 876.96 um in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 16 44 10 30

   * - Edge
     - Ports, in order
     - Pins
     - Stretch of the edge
   * - north, west to east
     - ``pipe_rx_data[31:0]``, ``pipe_rx_datak[3:0]``, ``pipe_rx_valid``,
       ``pipe_link_up``, ``pipe_clk``, ``pipe_rst_n``,
       ``pipe_link_recover``, ``pipe_tx_datak[3:0]``,
       ``pipe_tx_data[31:0]``
     - 77
     - 25% to 75% of the width, over ``pipe_rx`` and ``pipe_tx``
   * - south, west to east
     - ``sample_clk``, ``sample_rst_n``, ``sample_valid``,
       ``sample_data[31:0]``
     - 35
     - 45% to 90% of the width, under the south band's centre and east
       end
   * - east, upper part, south to north
     - ``ctrl_tx_valid``, ``ctrl_tx_data[31:0]``, ``ctrl_tx_last``,
       ``ctrl_tx_keep[3:0]``, ``ctrl_tx_ready``, ``ctrl_rx_valid``,
       ``ctrl_rx_data[31:0]``, ``ctrl_rx_last``, ``ctrl_rx_keep[3:0]``,
       ``ctrl_rx_error``, ``ctrl_rx_ready``
     - 79
     - 55% to 95% of the height, beside ``ep0_bridge``
   * - east, lower part
     - ``trig_out``
     - 1
     - 25% of the height, beside ``trigger``
   * - west, south to north
     - ``scan_in`` and ``scan_out`` of chains 0 to 3 in pairs, ``scan_en``,
       ``scan_mode``, then chains 4 to 7
     - 18
     - 15% to 85% of the height

Pins are spread evenly over their stretch, in the order given. Signal
pins are on Metal2 on the north and south edges and on Metal3 on
the east and west edges. The block uses Metal1 to Metal5 for signals, so
the chip can route over it only on TopMetal2.

Power
=====

The block's supply pins are its TopMetal1 straps, VDD and VSS, 4 um wide
and alternating, each net repeating every 91.2 um. They run north to south
over the whole block, and one VDD and VSS pair straddles the centre line so
that both reach the rows in the centre gaps. The block holds nothing on
TopMetal2.

- The chip runs horizontal TopMetal2 straps over the block, VDD and VSS
  alternating, one pair every 100 um, and places TopVia2 arrays where each
  strap crosses a TopMetal1 strap of the same net. These crossings are the
  block's only supply connections.
- Between TopMetal2 lines that run side by side for more than 50 um, where
  one is wider than 5 um, at least 5 um of space must be kept (the kit's
  rule TM2.bR). With straps 50 um apart this holds with a wide margin.
- The static IR-drop limit of 3% per rail covers the whole drop from the
  chip's supply to the cells, and the drops of the levels add. We give
  2% to the block, measured from the TopMetal2 crossings, and leave 1% to
  the chip's grid above them. The block's sign-off checks the
  specification's 3% limit, and its measured drop is held to the 2% share
  as well.

Clocks and resets
=================

- ``sample_clk`` runs at 137.5 MHz and ``pipe_clk`` at 125 MHz from the
  PHY. They are asynchronous, and the block handles every crossing
  between them.
- The port budgets in *Titlis-LAC interface* are measured from the mean
  arrival of each clock at the block's port registers. The block's clock
  insertion delay, given in its Liberty view, must be balanced by the
  chip's clock tree so that this arrival lines up with the neighbouring
  blocks' registers.
- ``sample_rst_n`` and ``pipe_rst_n`` are active low and may be asserted
  and released at any time, each alone or both together. Each must be held
  low for at least the minimum length that the specification gives.
- A USB reset seen by the PHY wrapper (hot or warm reset) should assert
  ``pipe_rst_n``, so that the device address, sequence numbers and
  credits return to their reset values.

PHY wrapper
===========

The wrapper owns link training, the LTSSM, LFPS and 8b/10b. The block sees
only U0 traffic.

- ``pipe_link_up`` must be high exactly while the link is in U0 and low
  otherwise. While it is low the block drives ``pipe_tx_data`` and
  ``pipe_tx_datak`` to 0, ignores received words and holds both scramblers
  at their seed. The wrapper sends its own training and idle sequences in
  that time.
- When ``pipe_link_recover`` rises, the wrapper must take the link through
  Recovery and lower ``pipe_link_up`` during it. The block holds the
  request until ``pipe_link_up`` falls. On return to U0 the wrapper raises
  ``pipe_link_up`` again and the block advertises its sequence number and
  credits and resends its retry buffer.
- The wrapper's elastic buffer may add or delete SKP symbols in any lane.
  The block removes SKPs itself and realigns, so the wrapper passes them
  through.
- ``pipe_rx_valid`` may be low in any cycle. The block never stalls
  receive.

Controller port
===============

The controller port carries endpoint 0 on ``pipe_clk``, with 4.0 ns of
budget in and out. The controller answers every standard request and sets
the device address over this port alone. Its frames, descriptor words and
error flag are specified in *Titlis-LAC interface*, section Controller
port. The controller must:

- discard a frame that ends with ``ctrl_rx_error``,
- keep ``ctrl_rx_ready`` high for the whole of an endpoint 0 OUT frame
  once it has been offered, because receive cannot be held and a single
  low cycle costs a retry,
- fit every control-read data stage into one packet of at most 64 bytes,
- start a new frame with a descriptor after ``pipe_rst_n``.

Scan
====

- ``scan_mode`` high selects test mode and holds every internal reset
  inactive. ``scan_en`` high shifts. Both must be 0 in functional
  operation.
- There are eight chains, ``scan_in[3:0]`` to ``scan_out[3:0]`` on
  ``sample_clk`` and ``scan_in[7:4]`` to ``scan_out[7:4]`` on
  ``pipe_clk``. In shift mode both clock pins carry the 25 MHz tester
  clock. Chains never cross a domain and need no lockup latch.
- The SRAMs are not written while ``scan_en`` is high. Their BIST pins are
  tied inside the block and are not brought out.

Hand-off
========

Each revision is handed over as the following views.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Routed layout merged with the SRAMs' GDS
   * - LEF
     - Abstract with the outline, signal pins, TopMetal1 supply pins and
       obstructions on Metal1 to TopMetal1
   * - Liberty
     - Timing views of the block at the slow (1.08 V, 125 C), typical
       (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, one run for each
       corner
   * - Netlist
     - Verilog netlist with scan stitched, macros and antenna diodes as
       instances
   * - SPEF
     - Extracted parasitics of the routed block at the same three corners
   * - SDC
     - Constraints of the modes ``func`` and ``shift``

There are two revisions, both in the same outline and pin map:

- The base revision, ``titlis_lac``, ends a capture on overrun and sets a
  sticky flag.
- The ECO revision, signed off as ``titlis_lac_eco``, drops the blocks that
  do not fit and counts them in each header's spare byte. It adds at most
  150 cells and moves at most 300, with the macros, clock tree and grid
  unchanged. Its added and moved cell counts are handed over with it.

Both revisions ship because the ECO's header format still waits on the
host software's approval. The chip team chooses one at chip assembly.

Metal fill and density
----------------------

Both designs are delivered without metal or active fill. The GDS holds
the filler cells of the standard-cell rows and the SRAMs' own layout,
and no fill shapes on any layer: the build's final stage takes the
timing ECO's database where the stock flow would add density fill. The
block's area is filled with the rest of the die by the chip's fill step,
and the kit's density rules are checked on the chip's filled GDS, which
is the step that judges density. The block's own density was therefore
not checked, and the kit's density deck was not run on it.

The kit's main DRC rules run in sign-off on every revision's final GDS.
The kit's extra DRC rules and the stricter antenna deck run outside
sign-off, by ``make drc-extra`` (with ``DESIGN=titlis_lac_compact`` for
the derivative), on the base, metal-only ECO and fallback GDS. On the
derivative they found no marker on all three (run record *Release
1.4.1*). On the released design they found none on the base and ECO
revisions of release 1.3 (run record *Release 1.3*); on its fallback the
strict antenna deck found none, and the extra rules' run was stopped
unfinished when release 1.4.1 was recorded.

Building the views
------------------

``make views`` builds the base revision's views from its final layout into
``build/views/titlis_lac/``, and ``make views-all`` builds those of both
revisions, the ECO revision's into ``build/views/titlis_lac_eco/``, with
the same target on its own final layout:

.. code-block:: text

   make views VIEWS_REVISION=titlis_lac_eco VIEWS_FINAL=<ECO results>/6_final

``VIEWS_ODB``, ``VIEWS_DEF`` and ``VIEWS_GDS`` name the files one by one
where they do not share a stem, and ``VIEWS_DIR`` moves the output folder
from ``build/views/<revision>``. The views are built again when the
checksum of the layout, the constraints, the Liberty files, the extraction
rules or the scripts changes. The layout tool writes every view but the GDS
with OpenROAD's commands (``flow/views_*.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Content
   * - ``<revision>.gds``
     - Copy of the flow's final GDS, merged with the SRAMs' GDS
   * - ``<revision>.v``
     - Netlist written from the final database, fill cells left out
   * - ``<revision>.lef``
     - Abstract written from the final database
   * - ``<revision>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model of the block, each written in a session of its own with
       only that corner's Liberty loaded
   * - ``<revision>_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the final layout
   * - ``<revision>_func.sdc``, ``_shift.sdc``
     - Constraints of each mode, written from the timed design
   * - ``outline.txt``
     - Outline and pin comparison against the base revision

Using the views
---------------

- GDS. The block's cell is ``titlis_lac`` and holds the SRAMs' layout.
  Nothing is drawn on TopMetal2.
- LEF. The abstract gives the block as 3,009.12 x 876.96 um. Every layer
  that the block uses, Metal1 to TopMetal1, is an obstruction over the
  whole outline, so the chip routes over the block on TopMetal2 alone. The
  supply pins are the TopMetal1 straps described under Power. The signal
  pins are 0.20 x 0.72 um at the edge and carry the antenna areas of their
  nets.
- Netlist. It is flat, with escaped names. It holds the 22 antenna diodes
  (``sg13g2_antennanp``) that the GDS and the SPEF hold, and differs from
  the flow's own ``6_final.v`` in those instances only. The flow's netlist
  drops them, and with it the slow SPEF gave 88 warnings for unknown
  instances and nets.
- Liberty. Each view models the block as one cell at one corner, for timing
  the chip without the block's netlist. The models are written in ``func``,
  so ``scan_en`` and ``scan_mode`` are held at 0 and the scan ports have no
  arcs. Shift mode must be timed flat at the chip. The clock pins carry the
  insertion delay of the block's trees (``min_clock_tree_path`` and
  ``max_clock_tree_path``), which the chip's clock tree must balance.
- The models include the block's 5% derates, so the chip should not derate
  the block's instance again. They were written from constraints without
  the input driving cells, because a driver's delay would otherwise enter
  the input arcs and count again behind the chip's own drivers. Path
  exceptions that end at a clock are not in the models. In these
  constraints they all bound crossings between registers inside the block.
- SPEF. It serves flat timing of the block inside the chip, together with
  the netlist, one file for each corner. The slow and fast files hold the
  nominal extraction with the capacitance unit scaled (``*C_UNIT 1.12 PF``
  and ``*C_UNIT 0.88 PF``), so a reader must honour the unit.
- SDC. Each file stands alone. It sources nothing, reads no environment
  variable and names no library, so it reads at any corner. It was written
  after the clock tree, with propagated clocks. The port delays are given
  against one register of each clock (``-reference_pin``), the one nearest
  that clock's mean arrival at all three corners. The budgets in
  *Titlis-LAC interface* count from that arrival. The driving cell
  (``sg13g2_buf_2``) and the 10 fF output load are the block's own
  assumptions and may be replaced by the chip's.

What the views rest on
----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 38 22

   * - Corner
     - Cells
     - SRAM
     - Wire capacitance
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C``
     - 1.12 x nominal
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C``
     - nominal
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C``
     - 0.88 x nominal

- The cells' Liberty is the flow platform's copy, which the layout and
  sign-off use. The PDK's own copy is a later revision with other tables.
- The SRAM has characterized views at all three corners in the PDK, so no
  view here rests on a typical-only model and no figure is an estimate on
  that account. Its fast view is characterized at -55 C, against -40 C for
  the cells.
- The parasitics come from the PDK's extraction rules
  (``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``), which hold one
  nominal model. Resistance is the same at every corner. Sign-off extracts
  with the same rules and scales capacitance in the same way, so the three
  files stand for sign-off's corners ``slow_1p08V_125C`` (max RC),
  ``typ_1p20V_25C`` and ``fast_1p32V_m40C`` (min RC). The layout tool's
  extraction gives 2.2% more capacitance in total than sign-off's over the
  29,890 nets (3% more on the median net, up to 29% more on clock leaf
  nets).
- The constraints are ``constraints/titlis_lac.sdc`` in its two modes. In
  ``func`` the clocks run at 137.5 and 125 MHz, with ``scan_en`` and
  ``scan_mode`` held at 0. In ``shift`` both run at 25 MHz, ``scan_mode``
  is held at 1 and ``scan_en`` is timed as an input.

Checks
------

``make views`` fails unless both of these checks pass:

- ``scripts/check_timing_views.py`` searches each SDC for ``/opt/signoff``,
  ``env(`` and ``source``. It then reads the file in a fresh session of
  OpenSTA at each corner, after that corner's Liberty, the netlist and that
  corner's SPEF. Any error or warning fails it.
- ``scripts/compare_views.py`` holds the revision's LEF and DEF to the base
  revision's LEF: the outline, and the name, direction, use, layers and
  shapes of every pin. Any difference fails it.

``make views-cases`` shows both checks failing, with status 1, on the
inputs in ``tests/cases/``. One is a LEF with ``trig_out`` moved up by one
Metal3 track (0.42 um). The other is an SDC that sources the sign-off
helper, reads an environment variable and names the slow library for its
driver. Lines of that run:

.. code-block:: text

   FAIL  tests/cases/titlis_lac_pin_moved.lef: pin trig_out lacks Metal3 (3008.400 219.140 3009.120 219.340)
         and has Metal3 (3008.400 219.560 3009.120 219.760)
   FAIL  tests/cases/handoff_not_standalone.sdc: line 1 names the sign-off installation: source /opt/signoff/sdc.tcl
   FAIL  tests/cases/handoff_not_standalone.sdc at slow: READBACK FAILED: Error: handoff_not_standalone.sdc, 7
         can't read "::env(SAMPLE_INPUT_DELAY)": no such variable
   FAIL  tests/cases/handoff_not_standalone.sdc at fast: READBACK FAILED: Error 115: handoff_not_standalone.sdc
         line 6, library 'sg13g2_stdcell_slow_1p08V_125C' not found.

Clock insertion of release 1.6
------------------------------

Release 1.6 lays the base revision out again from the repaired RTL, which
moves its cells and trees. The chip's clock tree must balance against
these figures, the first entries of the base revision's Liberty views of
release 1.6 (``make views-all`` on a build whose final DEFs equal the
release's digests), at the smallest slew and load, in the same form as
below:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28

   * - Corner
     - ``sample_clk`` insertion, min and max (ns)
     - ``pipe_clk`` insertion, min and max (ns)
   * - slow
     - 1.028, 1.280
     - 1.124, 1.360
   * - typ
     - 0.639, 0.795
     - 0.700, 0.837
   * - fast
     - 0.428, 0.521
     - 0.466, 0.555

The figures in the section below are those of the earlier build that it
names.

Results for the base revision
-----------------------------

We built the base revision's views with commit fe1a506 from the final
layout that passed the full sign-off recorded at commit 6795f17. Both SDC
files read back cleanly at every corner, and the LEF and the DEF matched
(210 signal pins, VDD and VSS, 428 pin shapes). A second build from the
same layout into another folder gave identical SPEF, LEF and SDC files, and
Liberty files that differed in the library name alone.

Each Liberty view holds its own corner's delays. The figures below are the
first entries of the tables, at the smallest slew and load:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - ``sample_clk`` insertion, min and max (ns)
     - ``pipe_clk`` insertion, min and max (ns)
     - ``trig_out`` clock to output (ns)
   * - slow
     - 1.646, 1.813
     - 1.572, 1.815
     - 2.633
   * - typ
     - 1.015, 1.100
     - 0.984, 1.110
     - 1.601
   * - fast
     - 0.660, 0.721
     - 0.655, 0.726
     - 1.030

The worst slacks of the read-back sessions, against the sign-off of the
same layout, in ns:

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Mode
     - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - func
     - slow
     - 0.359
     - 0.413
     - 0.062
     - 0.106
   * - func
     - typ
     - 1.252
     - 1.213
     - 0.143
     - 0.153
   * - func
     - fast
     - 1.517
     - 1.478
     - 0.048
     - 0.054
   * - shift
     - slow
     - 1.045
     - 1.043
     - 0.062
     - 0.278
   * - shift
     - typ
     - 1.420
     - 1.417
     - 0.143
     - 0.153
   * - shift
     - fast
     - 1.628
     - 1.619
     - 0.048
     - 0.061

- With sign-off's own SPEF files in place of ours, the same netlist and
  ``func`` SDC gave sign-off's setup slack at every corner and its hold
  slack at the slow corner, to the picosecond. The setup differences above
  therefore come from the extraction.
- Hold at the typical and fast corners reads 11 and 5 ps below sign-off's
  in that comparison. The worst hold paths start at input ports, and one
  reference register serves all three corners here, where sign-off picks
  one for each corner.
- Sign-off's shift run held ``scan_en`` at 1, which hides the functional
  hold paths. The constraints now leave it free in shift mode
  (commit c4beef2), so hold in ``shift`` reads as in ``func``.

Both revisions from the release
-------------------------------

The fresh clone of commit 6ef97cd built the views of both revisions of
release 1.1 in its ``make signoff`` (run record *Link layer fix and
release 1.1*). Every SDC read back cleanly at each corner, and the
comparison gave::

   PASS  build/views/titlis_lac_eco/titlis_lac_eco.lef: same outline and 212 pins on the same layers and places
   PASS  build/place/results/ihp-sg13g2/titlis_lac/eco/6_final.def: same outline and 212 pins on the same layers and places

The table above was made from the earlier layout and was not repeated on
the release layouts.

Not done:

- Reading the views into a chip, which does not exist. The Liberty models
  were not compared with flat timing of the block at a top.

Compact derivative
==================

``titlis_lac_compact`` is the same block on a smaller die, with four
512x32 SRAMs in place of eight 256x32 (*Titlis-LAC specification*,
section Compact derivative). Its top module is ``titlis_lac`` with the same
ports, and its views are named after the derivative
(``titlis_lac_compact.lef``, ``titlis_lac_compact_slow.lib`` and so on).
Both of its revisions, ``titlis_lac_compact`` and
``titlis_lac_compact_eco``, share one outline and pin map.

The core was frozen at the derivative's first synthesis at
2,784.00 x 793.80 um. It sits 10.08 um inside the east and west edges and
11.34 um inside the north and south edges, as in the released design, so
the block is 2,804.16 x 816.48 um (2,289,541 um2). The pins keep the
released design's edges, order, layers and stretches, given as shares of
the edge:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Edge
     - Stretch of the edge
     - On the derivative
   * - north (PIPE)
     - 25% to 75% of the width
     - x 701.0 to 2,103.1 um
   * - south (samples)
     - 45% to 90% of the width
     - x 1,261.9 to 2,523.7 um
   * - east, upper part (controller port)
     - 55% to 95% of the height
     - y 449.1 to 775.7 um
   * - east, lower part (``trig_out``)
     - 20% to 30% of the height
     - y 204.1 um
   * - west (scan)
     - 15% to 85% of the height
     - y 122.5 to 694.0 um

The SRAMs stand at the west end of the block, so the chip's wiring over
the block on TopMetal2 crosses them there. The grid's TopMetal1 straps and
the feed points from the chip's TopMetal2 straps follow the same pitch and
rules as in the released design (section Power).

The derivative's trees are shorter than the released design's, since its
core is narrower. The chip's clock tree must balance against these
figures, the first entries of the derivative's base revision Liberty
views of release 1.6, at the smallest slew and load:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28

   * - Corner
     - ``sample_clk`` insertion, min and max (ns)
     - ``pipe_clk`` insertion, min and max (ns)
   * - slow
     - 0.987, 1.209
     - 1.047, 1.234
   * - typ
     - 0.614, 0.755
     - 0.657, 0.772
   * - fast
     - 0.412, 0.498
     - 0.443, 0.517

The ECO revision's views were compared with the base revision's abstract:
same outline and 212 pins on the same layers and places, in the LEF and in
the final DEF.
