Bulk-IN flow control after NRDY: the bench's check
===================================================

A one-line fault in ``rtl/bulk_in.sv`` passed every test of CI at fbdac31:
the condition that loads the Bulk-IN window at an ACK (line 408) inverted,
``if (!(ack_apply || ack_restart))`` for ``if (ack_apply || ack_restart)``.
The RTL is not changed for it; the bench gains the check that it lacked.

What the fault does
-------------------

``window`` holds the number of packets the host accepts from the oldest
packet not acknowledged. It is loaded from the ACK's NumP (at most 4) at
each ACK in range or with RTY, and cleared when the block answers NRDY.
With the condition inverted it is loaded from the last ACK's NumP in every
cycle in which the sequence state's clock runs and no ACK applies, holds
at an ACK, and the NRDY branch is reached only at an ACK, so it never
clears. After an NRDY the window keeps the last NumP, and the block sends
its next block as soon as one is ready: no ERDY, and no ACK from the host
before the data packet. Read from the RTL and not seen in a run: at the
first ACK after a reset the window is still 0 in the cycle that decides,
so the block would answer NRDY to that ACK even with a block ready, and
send the block at once after it.

The *Titlis-LAC interface*, Bulk-IN transfer, states the rule: when an
ACK with NumP above 0 leaves nothing in flight and nothing to send, the
block answers NRDY, and nothing more is sent until the host's next ACK;
the block sends ERDY when something is ready. Every other output is as
before: the blocks reach the host complete, in order and acknowledged,
with the right status packet. The host model marked an NRDY only to
decide whether to send an ACK when a test starts Bulk-IN, and accepted
any data packet whose sequence number lay in the window of its last ACK,
so no run could fail.

The check
---------

The host model (``tb/lac_usb_host.sv``) now holds Bulk-IN when it
receives an NRDY and lifts the hold when it puts its next Bulk-IN ACK on
the link; an ERDY does not lift it. A Bulk-IN data packet header received
while held is an error, "Bulk-IN data packet after NRDY with no ACK
since". It takes the NRDY as the answer to every ACK the host sent before
the NRDY arrived. An ACK that crossed an NRDY on the link, sent before
the NRDY arrived but reaching the block after the NRDY left, would make
the check fail wrongly. The bench's host sends a Bulk-IN ACK after a good
data packet, for a retry, after an ERDY, after a device reset and when a
test starts Bulk-IN; read from the model, only the last could cross an
NRDY, the bench starts Bulk-IN after the reset and once in the ep0 run,
and no run met such a crossing (the runs below, sign-off's netlist runs
and CI).

``make bulk-in-nrdy-case`` (in CI) runs the workload run on a copy of the
RTL with the fault (``tests/cases/bulk_in_window_inverted.patch``), and
passes only if the run fails with the check's error
(``scripts/bench_case.py``).

Runs
----

Each bench test was run alone in the simulator on a copy of the sources,
as ``scripts/bench_case.py`` does, at 1e80b5d (bench with the check) and
with the bench of fbdac31 where named. Errors count the lines the run
reported as errors; in every failing run below all of them are the new
check's.

.. list-table::
   :header-rows: 1

   * - Bench and RTL
     - Runs
     - Result
   * - Base bench of fbdac31, RTL with the fault
     - 11
     - 11 pass (the fault as the issue found it)
   * - Base bench with the check, RTL as it is
     - 11
     - 11 pass
   * - Base bench with the check, RTL with the fault
     - 11
     - 11 fail, 231 errors
   * - ECO revision's bench with the check, its RTL as it is
     - 12
     - 12 pass
   * - ECO revision's bench with the check, its RTL with the fault
     - 12
     - 12 fail, 373 errors
   * - Derivative's bench with the check, RTL as it is
     - 11
     - 11 pass
   * - Derivative's bench with the check, RTL with the fault
     - 11
     - 11 fail, 231 errors
   * - Derivative's ECO bench with the check, its RTL as it is
     - 12
     - 12 pass

The same runs of the base and ECO benches on the RTL as it is were
repeated with the simulator's random seed at 2 to 9 instead of 1, which
moves the host's gaps, ACK delays and link events: 88 base runs and 96
ECO runs, all pass.

In the workload run with the fault, the host's first ACK (NumP 4) is
answered NRDY at 0.72 us, as on the RTL as it is. When the first block
is ready the faulty block sends its data packet at 18.625 us with no ERDY
and no ACK since; the RTL as it is sends ERDY at 18.585 us and its data
packet at 18.841 us, after the host's ACK.

``make bulk-in-nrdy-case``: CASE PASS (2 errors, both the check's). With
``NRDY_CASE_PATCH=`` on the RTL as it is it fails, the run having passed.
``scripts/bench_case.py`` also fails on a patch that does not apply, on a
simulator that does not start, and on a copy whose run fails with another
error only (the ACK's NumP cut to two bits).

Sign-off with the new bench
---------------------------

The layouts are release 1.6's: at 20a08b9 ``make released-defs`` rebuilt
the released design's base, ECO and fallback from synthesis on a new
machine, and their final DEFs equal ``runs/release_1_6_defs.sha256``.
``make signoff``'s parts then ran for both designs at 20a08b9 without
``--record``, the base, fallback and metal-only ECO of one design side by
side on cores 0-4, 5-9 and 10-14 (``signoff-base`` and
``mutant-survivors``, ``signoff-eco-fallback``, ``signoff-eco``, then
``eco-cases`` and ``views-all``). The bench's items are its runs and
figures; gatesim runs each on the synthesized and final netlists, from
three random starts and from all ones, which also reseeds the host's
random numbers.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - bench, gatesim
     - Power, setup func / shift (slow), hold
   * - ``titlis_lac``
     - SIGNOFF PASS, 30 checks
     - 15 of 15, 22 of 22
     - 22.41 mW, +0.831 / +1.170 ns, +0.026 ns
   * - ``titlis_lac_eco``
     - SIGNOFF PASS, 31 checks
     - 16 of 16, 24 of 24
     - 22.43 mW, +0.165 / +0.825 ns, +0.028 ns
   * - ``titlis_lac_eco_fallback``
     - SIGNOFF PASS, 31 checks
     - 16 of 16, 24 of 24
     - 22.44 mW, +0.317 / +0.580 ns, +0.027 ns
   * - ``titlis_lac_compact``
     - SIGNOFF PASS, 30 checks
     - 15 of 15, 22 of 22
     - 20.74 mW, +0.420 / +0.810 ns, +0.083 ns
   * - ``titlis_lac_compact_eco``
     - SIGNOFF PASS, 31 checks
     - 16 of 16, 24 of 24
     - 20.76 mW, +0.276 / +0.276 ns, +0.083 ns
   * - ``titlis_lac_compact_eco_fallback``
     - SIGNOFF PASS, 31 checks
     - 16 of 16, 24 of 24
     - 20.76 mW, +0.420 / +0.812 ns, +0.083 ns

Every figure equals release 1.6's. Mutants: 27 of 30 and 17 of 20 on
both bases, the same six survivors as in release 1.6 (5 proved, mutant 4
listed; ``make mutant-survivors`` passed for both designs). The own
checks, scan and four-state simulations, ECO cases and views passed.
``runs/signoff.csv`` stays the record of release 1.6's runs. CI
(``.ci/run``, empty HOME, clean clone of 20a08b9): 15 passed, 0 failed,
25 minutes.
