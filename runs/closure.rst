Closure from a clean checkout
=============================

The base revision had been signed off on a layout built step by step in a working checkout.
This record covers the changes that closure from a clean checkout needed and the run that
shows it: a fresh clone of commit eb1745d with an empty build folder, ``make signoff
SIGNOFF_ARGS=--record``, which builds both revisions to GDS and runs the sign-off command, the
own checks and the hand-off views.

This record is of release 1.0. Release 1.1 replaced its layouts and figures after a fix in the
link layer (run record *Link layer fix and release 1.1*).

Frozen outline
--------------

The locked limits now hold the outline, a die of at most 2,640,000 um2. The floorplan derives
the core from the synthesized netlist. Once ``scan_en`` was timed in the flow (below),
synthesis came out a little smaller and the derived core one site narrower, 2,988.48 um
against the frozen 2,988.96 um. The floorplan now keeps the frozen core and die, and stops if
the netlist sizes the core more than 1% away from them. The floorplan check holds the placed
layout to the frozen die and core, and fails on ``tests/cases/bad_floorplan.def``:

.. code-block:: text

   FAIL  die (0.00 0.00 2960.16 842.94) is the frozen outline (0.00 0.00 3009.12 876.96)
   FAIL  core (10.08 11.34 2950.08 831.60) is the frozen outline (10.08 11.34 2999.04 865.62)

Drivers on long nets
--------------------

The data slew limit of 0.75 ns in every repair step of the flow took the worst data-net slew
at sign-off from 2.43 to 0.99 ns and left the timing ECO stage with nothing to do; the run
record *Drivers on long nets across the SRAM rows* gives the figures.

Scan enable in shift mode
-------------------------

``scan_en`` was held by case analysis in both sign-off modes, so its tree was timed only by
the flow's 20 ns bound. Shift mode now leaves it free, with the test ports' budget, a fifth
of the shift period, against both shift clocks, and ``scan_mode`` alone held. The flow gives
it the same input delays, so hold on its tree is repaired: a layout built before that change
missed shift-mode hold by 0.002 ns at two read-data registers. With ``scan_en`` free, sign-off
also found the reset pins reaching their synchronizers in shift mode, which are now listed as
a reset crossing for that mode. The scan enable's worst slack in the fresh run, from
``scripts/scan_enable_slack.tcl`` on sign-off's parasitics:

.. code-block:: text

   scan_en slow_1p08V_125C setup: slack 22.654 ns at u_trigger.g_config[0].stage_count[3]$_DFFE_PP0P_/SCE
   scan_en slow_1p08V_125C hold: slack 0.390 ns at u_ring_write.g_bus[0].bus_data[26]$_DFF_P_/SCE
   scan_en fast_1p32V_m40C setup: slack 28.107 ns at u_trigger.edge_group[2]$_DFF_P_/SCE
   scan_en fast_1p32V_m40C hold: slack 0.142 ns at u_ring_write.g_bus[0].bus_data[26]$_DFF_P_/SCE

The ECO revision gives 22.655 ns and 0.139 ns at the same ends or their neighbours.

Mutants
-------

The run record *Surviving mutants of the base testbench* gives each survivor's answer: two
proved to change no port, three proofs undecided, two explained but not shown. They stay
open.

Extra DRC rules
---------------

``signoff/titlis_lac_drc.toml`` runs the kit's DRC with its extra rules, which the main
configuration and a release leave out above 10,000 cells. We ran it once on the base
revision's GDS, from a copy of a final DEF and GDS that a build in the working checkout made
before the fresh clone; the fresh clone's final DEF is byte for byte the same:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4971 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

An earlier run on the layout of commit 1c8294e passed as well (6,006 s). The ECO revision's
GDS was not run with the extra rules.

Fresh clone
-----------

``make signoff SIGNOFF_ARGS=--record`` ran in 26 minutes on eight cores (the layouts had
been built in the same clone a few minutes before, by a run stopped because ``--record`` and
``--release`` do not go together), and every part passed::

   SIGNOFF PASS titlis_lac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  routed utilization 52.4% lies within 2 points of 52%
   PASS  skew within 0.3 ns and SRAM clock slew within 0.2 ns in every mode and corner
   PASS  nothing on TopMetal2, so no TM2.bR spacing to keep
   SCAN-SIM PASS  8 chains, 4949 flops, build/place/results/ihp-sg13g2/titlis_lac/base/6_final.v
   XSIM PASS  2 runs (rtl, synth), no unknown control output after reset
   SIGNOFF PASS titlis_lac_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   floorplan and scan targets met
   SCAN-SIM PASS  8 chains, 4957 flops, build/place/results/ihp-sg13g2/titlis_lac/eco/6_final.v
   XSIM PASS  3 runs (rtl, synth, final), no unknown control output after reset
   3 passed, 0 failed

The lock was compared in both runs. ``runs/signoff.csv`` is that run's record. The ECO's
equivalence job had passed in the stopped run on the same inputs, so its content stamp kept
it from running again.

======================  ==========================  ==========================
Figure                  Base revision               ECO revision
======================  ==========================  ==========================
Setup, func, slow       +0.461 ns (``pipe_clk``)    +0.265 ns (``sample_clk``)
Setup, shift, slow      +0.979 ns                   +0.367 ns
Hold, fast              +0.028 ns                   +0.036 ns
Routed utilization      52.39%                      52.43%
IR drop                 0.050%                      0.051%
Power on the workload   28.25 mW                    28.35 mW
======================  ==========================  ==========================

``scripts/clock_slack.tcl`` on the same parasitics reads +0.747 ns into ``sample_clk`` and
+0.461 ns into ``pipe_clk`` for the base revision, and +0.265 ns and +0.461 ns for the ECO
revision, setup and recovery together.

Release bars
------------

In the same clone, with the new record in place, ``signoff run --release`` ran on each
configuration in turn:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS titlis_lac: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS titlis_lac_eco: 31 passed; not applicable: rebuilt, levels, faults

A release of over 10,000 cells leaves the kit's extra DRC rules out, as above.
