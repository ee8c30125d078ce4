STOP sweep of review row A3
===========================

Review row A3 asks which ``block_keep`` selects ``valid_pairs`` for a STOP
in the opening cycle of a dropped block or of the first block after a gap.
Two earlier cases aimed one STOP at each opening cycle from a fixed delay
after the STOP's header, and sign-off's netlist simulation from the random
start of seed 2 moved that STOP a cycle (run record *Release 1.2*). The
interface only says that a configuration write acts a few sample cycles
after its CRC check, so no fixed delay can be assumed. We therefore sweep
the STOP over every cycle around each opening and check each capture
against the cycle in which its STOP acted, whatever that cycle is.

Delay from the CRC check
------------------------

``bulk_out`` raises ``commit`` in the link cycle that checks the DPP's
CRC-32 and hands the write to ``cfg_sync`` in the next link cycle, so the
request toggle flips at the link edge 8 ns after the check. The request
then passes the two-flop synchronizer and two delay flops, and the write
acts in the sample cycle that ends at the fifth sample edge after the
toggle, or the sixth if the first synchronizer flop goes metastable. The
end of the STOP's cycle therefore lies between 8 + 4 x 7.272 = 37.1 ns
(exclusive) and 8 + 6 x 7.272 = 51.6 ns after the link edge that ends the
CRC check. The simulator has no metastability, which leaves 44.4 ns as
its upper end. The bench checks every STOP against the full bound and
measured 37.096 to 44.344 ns over all 823 captures below.

From the bench's call to the effect, the host's send adds its own spread.
The STOP acted 25 to 30 sample edges after the call (27 most often). A
STOP aimed at one cycle thus lands within about three cycles of it.

How the sweep runs
------------------

The sweep is ``test=stop_sweep`` of the ECO revision's bench, run under
its own top ``titlis_lac_sweep_tb``. That top instantiates the bench and
records, from the capture control, the edge that ends each opening cycle
and whether the block is written, the edge that ends the cycle in which
``stop_now`` is high in RUNNING, and the link edge of the last ``commit``
in ``bulk_out``. Both cases run 16 channels at ratio 1 with the trigger
in block 0, window 0, no LENGTH and the host silent from the ARM.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Setup
   * - dropped block
     - Blocks 0 to 7 fill the ring and block 8 opens without room.
   * - block after a gap
     - The host resumes 30 words into block 9, so blocks 8 and 9 are
       dropped and block 10 opens with room after a gap of 2.

For each of the 13 cycles from 6 before to 6 after the opening cycle,
captures are repeated until a STOP acts in that cycle, at most 16 times.
Each capture aims with the latency seen most often so far. The window of
13 cycles is wider than the two cycles that the bound leaves open and the
six edges over which the host's send spreads, taken together. Every capture, whichever cycle it hit, is checked at
the ports against the one outcome that the specification gives for that
cycle, besides the bench's usual block and time stamp checks:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - STOP acts, cycles from the opening
     - Case
     - Last block sent (spare byte)
     - Status word 6
     - OVERRUN
   * - -2 and earlier
     - dropped block
     - 7 (0), cut short
     - 2 x (cycle + 253)
     - clear
   * - -1
     - dropped block
     - 7 (0), full
     - 504
     - clear
   * - 0 and later
     - dropped block
     - 7 (0), full
     - 504
     - set
   * - -1 and earlier
     - block after a gap
     - 7 (0), full
     - 504
     - set
   * - 0 and later
     - block after a gap
     - 10 (2), cut short
     - 2 x (cycle + 1)
     - set

The block count (8, or 9 with block 10) and the number of blocks that
opened are checked as well. The sweep fails if no STOP of a case acted in
the opening cycle itself, as the probe sees it.

Results on the ECO revision's RTL
---------------------------------

``make eco-stop-sweep CPUS=8-11`` runs seeds 1 to 4 side by side. Each
seed starts ``titlis_lac`` from its own random two-state values and seeds
the bench with the same number. It passed in 43 s::

   seed  case               runs  cycles  opening  acted    failed  delay (ns)     seconds
   1     dropped block        30   13/13        1  -6..6         0  37.296-44.120      42
   1     block after a gap    52   13/13        3  -6..6         0  37.296-44.120      42
   2     dropped block        40   13/13        2  -6..8         0  37.512-44.256      39
   2     block after a gap    31   13/13        3  -8..7         0  37.512-44.256      39
   3     dropped block        53   13/13        2  -6..8         0  37.096-44.008      40
   3     block after a gap    31   13/13        3  -6..6         0  37.096-44.008      40
   4     dropped block        42   13/13        2  -7..9         0  37.104-44.264      38
   4     block after a gap    27   13/13        2  -6..6         0  37.104-44.264      38
   STOP SWEEP PASS  seeds 1 2 3 4

That is 306 captures, 18 of them with the STOP in an opening cycle (7 at
block 8 and 11 at block 10). We also ran seeds 5 to 12 once, with 517
captures in 81 s: every cycle of both windows was reached from every
seed, each case had 1 to 5 STOPs in its opening cycle, and all passed.

The bad copy
------------

``tests/cases/eco_stop_keep_late.patch`` registers ``block_keep`` once
more in ``capture_ctrl`` and lets the ``stop_pad`` branch select with that
copy, so the select takes the keep decision of the cycle before. Only a
STOP in an opening cycle sees a difference. ``make
eco-stop-sweep-cases CPUS=8-11`` applies it to a copy of the ECO source
and passes only if every seed ends in BENCH FAIL, every failing capture is
an opening-cycle capture and every opening-cycle capture fails, no error
stands outside the captures, and both cases fail on the last block's
sample count. It passed in 47 s, with the same 306 captures and the 18
opening-cycle captures failing alone::

   [300149000] ERROR sweep: STOP 0 cycles from the opening of block 8: 2 valid samples in the last block, expected 504
   [1449005000] ERROR sweep: STOP 0 cycles from the opening of block 10: 504 valid samples in the last block, expected 2

Checks seen failing
-------------------

- The bad copy run as a normal sweep (seed 1): BENCH FAIL with 14 errors,
  STOP SWEEP FAIL.
- The case mode run on the unchanged RTL (seed 1): the bad copy passed, no
  capture failed, STOP SWEEP FAIL.
- The bad copy with a syntax error (seed 1): no verdict, STOP SWEEP FAIL.
- ``test=stop_sweep`` under the plain bench top: "the STOP sweep needs its
  own top", BENCH FAIL.

Other runs and what was not run
-------------------------------

- The regenerated ``eco/bench.patch`` applies without offsets. The one
  before applied its last two hunks 78 and 79 lines off and left a
  ``.orig`` file in the ECO source.
- ``signoff run signoff/titlis_lac_eco.toml --only design,bench`` passed
  with the new bench, all twelve runs included (16 of 16 items).
- The sweep is not among sign-off's runs. Its top reads the capture
  control, which a sign-off bench may not do, the ECO bench already has
  the twelve runs that sign-off allows, and the netlists have no
  ``stop_now`` to watch. It was therefore not run on the synthesized or
  final netlist, and sign-off's netlist simulation, coverage and mutant
  steps were not rerun with the new bench.
- The sweep uses 16 channels at ratio 1 alone, where one pair enters in
  every cycle.
