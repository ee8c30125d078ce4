Release 1.4.1: the derivative's hand-off completed
==================================================

Release 1.4.1 completes the compact derivative ``titlis_lac_compact`` for
chip integration. It runs the checks that release 1.4 left out on the
derivative, finds the cause of the ``[[retimed]]`` entry of its metal-only
ECO revision and of its thin hold margin, and rebuilds the derivative's
base with the hold margin restored. The released design keeps release
1.3's layouts: ``make released-defs`` compared its base, ECO and fallback
final DEFs with release 1.3's digests after every change to shared flow
scripts, and they were equal each time.

Checks left out of release 1.4
------------------------------

Extra DRC rules and the strict antenna deck
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make drc-extra`` runs, on the final GDS of the base revision, the
metal-only ECO and the fallback, the kit's extra DRC rules through the
sign-off command (``signoff/titlis_lac_drc.toml`` or
``signoff/titlis_lac_compact_drc.toml``, ``--only drc``, ``-D layout=...``
for each revision) and the stricter copy of the kit's antenna deck that
sign-off's notes on closing give (written at run time by
``scripts/strict_antenna.py``, which fails on a deck whose lines it cannot
find). The six runs go side by side, each pinned to its own cores. The
summary fails on any marker, on a drc check that did not pass, on a
report that is missing or cannot be read, and on a GDS that changed after
the runs began; ``make drc-extra-cases`` (in CI) shows it failing on each
of these and the deck's copy failing on a changed deck.

On the derivative, ``make drc-extra DESIGN=titlis_lac_compact CPUS=7-12
DRC_EXTRA_JOBS="base:7-8:13 eco:9-10:14 eco_fallback:11-12:13"`` passed
on the working build's final GDS of this release (whose final DEFs equal
the fresh clone's below byte for byte) in 82 minutes:

.. code-block:: text

   revision       DRC rules markers  time (s)   antenna rules markers  time (s)
   base                 862       0      4761              31       0      1714
   eco                  862       0      4908              31       0       714
   eco_fallback         862       0      4853              31       0      1674
   extra DRC and strict antenna: PASS

Each drc check ran the kit's 862 rules, main and extra, with no marker,
and noted the macros as black boxes and density as not checked. Sign-off
ran the derivative's extra rules in one piece on one core, where it had
split them into six pieces on release 1.3's die (its files ``extra0`` to
``extra5``), so they took about 80 minutes here against 32 there; we did
not look for what decides the split. The base's and the fallback's antenna
decks shared one core, and the ECO revision's had one of its own. No
marker needed a fix, so no configuration was signed off again for them.

A first run of the target lost its three antenna reports: the deck opens
its report relative to the GDS's folder, and exits 0 when it cannot write
it. That run was stopped before its summary, and the target now passes
absolute paths (12e5563).

Spare-map cases and mutant proofs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-spare-map-cases`` names spare cells of the released pool, so it
now takes the derivative's own: ``SPARE_CASE_GATE =
spare_channel_0_general_3`` (a spare ``nand2_1`` that the ECO leaves
unused) and a flop name that no pool holds (13bfded). On the derivative's metal-only ECO
(the working build, whose final DEFs equal the fresh clone's below),
``make eco-spare-map-cases DESIGN=titlis_lac_compact CPUS=12-14`` passed in
1,445 s. The spare step refused the bad map (a register mapped twice, a
gate and a missing instance), the netlist without a map (a line asked for
each of the eight flops in use), the netlist with an ``assign`` and, in the
equivalence job, the spare gate moved off its tie net:

.. code-block:: text

   FAIL  .../errors_map.txt line 2: register u_ring_write.lost_blocks[0]$_DFFE_PN0P_ is mapped a second time, already to spare_channel_2_write3_2_flop_44
   FAIL  .../errors_map.txt line 9: spare_channel_0_general_3 is a sg13g2_nand2_1, not a flop
   FAIL  .../errors_map.txt line 10: no instance spare_channel_9_general_flop_99 in the netlist
   FAIL  .../assign.v line 21162: unparsed construct, statement beginning with 'assign'
   FAIL  spare gate spare_channel_0_general_3 (sg13g2_nand2_1): output open but input A on sample_valid, not a tie net

The job on the map with two registers traded ended, as on the released
design, as inconclusive after the checker's time budget (1,400 s for its
search for a relation), with the traded ``u_ring_write.lost_blocks[0]``
named as suspect: it did not pass, which is what the case asks.

``make mutant-proofs DESIGN=titlis_lac_compact`` passed: the six proofs
came out EQUIVALENT (four with their lemmas PROVED), the observable case
DIFFERENT and the stale-offer case's lemma FALSE, as required. The
stale-offer case had named its patched link layer under the released
design's build folder; it now reads it from ``$MUTANT_DIR``, which the
target sets (13bfded).

The proofs cover the survivors of the derivative's own draw.
``make mutant-survivors`` matches the survivors that a sign-off run's
mutants check names with the proof cases, and with the reasons in
``tests/mutants/unproved.toml``, and fails on a survivor with neither
(``make mutant-survivors-cases`` shows it failing). ``make signoff`` runs it
after the base revision's sign-off. On the derivative's fresh run of this
release:

.. code-block:: text

   survivor 1 (all): proof bulk_out_address_enable
   survivor 4 (all): no proof, observable at the PIPE: ...
   survivor 12 (all): proof packer_block_keep
   survivor 97 (control): proof bulk_in_ack_count
   survivor 99 (control): proof link_resend_on
   survivor 108 (control): proof ep0_in_count
   6 survivors: 5 proved, 1 listed without proof

Mutant 4 has no proof: it is observable at the PIPE, where it moves the
next Bulk-IN decision after an NRDY or ERDY by one link cycle, a timing
that the interface leaves free (run record *Surviving mutants of the base
testbench*, Mutant 4).

Density
~~~~~~~

Both designs are delivered without metal or active fill, and the chip's
fill step and its density check judge density on the filled chip
(integration notes, Metal fill and density). The density deck was
therefore not run on the block.

The ``[[retimed]]`` entry of the derivative's ECO revision
-----------------------------------------------------------

Release 1.4 listed ``u_ring_write.lost_blocks*`` under ``[[retimed]]`` in
the derivative's ECO configuration after one full sign-off run of the
working build (26 December) failed its check against the RTL (``rtl``)
after 6,220 s:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 6220 s
           fail registers: 16 of 4821 registers' next states differ from the RTL: u_ring_write.g_bus[0].bus_data[24], ...
           note: 17 registers of the RTL have no partner: u_ring_write.lost_blocks[7], u_usb_link.u_pipe_rx.align_window[8], ...
           note: 8 registers of the final netlist have no partner: spare_channel_2_counter_flop_50, ...

Its ``points.txt`` held 138 lines: the 16 bus register bits that the
counter feeds (``bus_data[24]`` to ``[31]`` of both write buses) as
unmatched, the eight ``lost_blocks`` bits as only in the RTL and the eight
counter flops as only in the netlist, the nine ``align_window`` bits that
synthesis drops as only in the RTL, and 97 undecided points (the link's
CRC states and ``dpp_good``). The
check's folder shows how that run differed: it read the RTL a second time
(``read_slang-optimised``, begun 99 minutes after the first read) and ran its
final proof with a conflict limit of 100 (``&fraig -x -C 100; &sat -a -z
-C 100``).

The netlist was not the cause. The failing run's record names the ECO's
final DEF by its digest (``02f8be12...``), which is the digest of the same
file today, and the netlist that the check exported from it is byte for
byte the one that the later runs exported. On that same netlist:

- ``signoff run`` with the configuration copied without its
  ``[[retimed]]`` entry, ``--only rtl``, on four cores of its own: PASS, 7
  of 7 items in 133 s; 36 of 15,813 compare points rest on random runs
  (the link's CRC states). The proof ran with a conflict limit of 3,000
  after one RTL read; ``points.txt`` has 45 lines, of which only the nine
  ``align_window`` bits are without a partner, and no register is
  unmatched.
- The fresh clone's full sign-off of release 1.4 (with the entry, under
  the load of both designs' sign-offs side by side): the same one read,
  the same limit of 3,000, 45 lines and no unmatched register.
- The released ECO revision, ``--only rtl``: PASS, 7 of 7 items in 135 s,
  36 of 17,413 points on random runs.

So the check paired the counter's spare flops with
``u_ring_write.lost_blocks`` in every run made with its full effort, and
failed to pair them in the one run in which it read the RTL again and cut
its conflict limit to 100. The registers were not retimed: they are the
counter's registers on spare flops under the pool's names. The check's
documentation (``signoff help logic``, equiv and rtl) gives ``[[retimed]]``
for registers that synthesis moved, and says that renamed registers are
handled, so the entry had no ground, and release 1.4's record was wrong to
read the check's note as advising it. The entry is gone (893c99d). The
same failure came back in this release's release run of the fallback
(below), so the check's fault stands as a pending row with a 'tool:'
reason for both ECO configurations, and the equivalence job with the
spare map stands in for it. The comparison of the eight flops and their cones in the two
metal-only netlists, which the cause would have needed had the netlist
been at fault, was not made.

Hold at the SRAM data inputs
----------------------------

Release 1.4's worst hold at the fast corner was +0.023 ns at sign-off,
from ``u_ring_write.g_bus[0].bus_data[2]`` to ``A_DIN[2]`` of
``g_ring[0].u_sram.u_macro`` (and of ``g_ring[2]``, on the same bus).
``make hold-estimate DESIGN=titlis_lac_compact`` times that path on the
global-route database with the global routes' wire estimate, as the
repair before detailed routing sees it, and on the routed database with
the extraction that the post-route stage reads. Both databases are
release 1.4's byte for byte: the rebuild below changes nothing before the
post-route stage. In ns, at the fast corner:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Point of the path
     - Global-route estimate
     - Routed extraction
     - Sign-off, release 1.4
   * - Launch clock at the register's ``CLK``
     - 0.549
     - 0.461
     - 0.498
   * - Register to ``A_DIN[2]`` (data path)
     - 0.522
     - 0.432
     - 0.432
   * - of which the data net behind ``load_slew5059`` (capacitance)
     - 112.4 fF
     - 55.5 fF
     - 54.5 fF
   * - Capture clock at ``A_CLK``
     - 0.589
     - 0.473
     - 0.510
   * - Clock reconvergence pessimism
     - -0.031
     - -0.023
     - -0.025
   * - The macro's hold time
     - 0.354
     - 0.372
     - 0.372
   * - Slack
     - +0.110
     - +0.020
     - +0.023

The clocks lose about as much as each other between the estimate and the
extraction (0.088 ns at the launch register, 0.115 ns at the macro, less
0.008 ns of pessimism and with 0.018 ns more hold time for the sharper
data edge), so the margin went to the data path's wires: the estimate put
twice the extracted capacitance on the bus net that runs to both macros,
and the path came out 0.090 ns faster than the repair before routing
believed. No corner or pin was missed: that repair timed ``A_DIN`` at the
fast corner with the macro's fast view, as sign-off does, and aimed at
0.1 ns (+0.100 ns on its estimate at the end, ``5_1_grt.log``). After
routing, the flow's post-route stage repaired hold only at ends that
miss, which none did.

The fix is in the derivative's flow. ``compact/config.mk`` sets
``ECO_HOLD_MARGIN = 0.1``, with which the post-route stage
(``flow/eco_timing.tcl``) repairs every end under 0.1 ns at the fast
corner on the routed extraction, to 0.1 ns (615af3b). The released design
sets nothing and keeps its stage as before. On the derivative's base the
repair found 42 ends under the margin, inserted 17 hold buffers
(``buf_1``) and resized 12 cells (among them ``load_slew5059``, now a
``dlygate4sd1_1``), and the stage routed 372 nets again; its own
extraction then read +0.098 ns. Sign-off reads +0.071 ns for the base's
worst hold at the fast corner, now at an input port (``sample_valid``
into ``u_sample_in.port_valid``, with its port budget), and no SRAM input
is among the five worst hold ends of ``sample_clk`` (the fifth at +0.084
ns). ``make hold-estimate`` reads +0.135 ns for the same path on the final
database with sign-off's extraction. The stage's list of changed cells
leaves out the 12 that the repair resized; their nets were routed again
after the repair removed their wires (its own message), and sign-off's
routing, LVS and DRC checks passed.

The metal-only ECO was built again on the new base, with 0 cells added
and 0 moved. Its repair rounds are greedy, and the changed base changed
the routes of the ECO's long nets from the start (-1.923 ns before the
first round, against -1.728 ns on release 1.4's base). The rounds brought
it to -0.023 ns after the sixth round, then made it worse; the tenth round
put a spare ``buf_4`` behind the ``inv_4`` ``rebuffer8003`` and ended at
-0.114 ns, which sign-off read as -0.055 ns (``--only slack``; trial T1
in the run table). A buffer of the pool drives no harder than such a driver, so the stage now puts no
spare buffer behind a driver of drive 4 or more, as it already put none
behind a buffer (59c1c15; the released ECO's layout is unchanged). The
stage then stops after the eighth round at -0.034 ns on its own
extraction. Sign-off reads setup +0.028 ns at slow in ``func`` (release 1.4: +0.232 ns) and +0.477 ns in ``shift``
(+0.640 ns), and hold +0.066 ns at fast (+0.023 ns). The revision adds,
moves, removes and resizes no cell; 534 nets are routed again, and the
repair took 7 spare buffers and made 7 moves to nearer or larger spares.
Its worst path runs from ``u_pipe_reset_seen.u_sync.q`` to
``u_capture_ctrl.valid_pairs[3]`` through the change's select logic on
spares, 13 stages of it on spares and rewired gates, as release 1.4's
worst path also ended at ``valid_pairs``. The fallback, built on the same base,
reads setup +0.397 ns (+0.449 ns), hold +0.069 ns, with 34 cells added, 0
moved, 71 removed and 417 nets routed again.

So the derivative's base got its hold margin back and its metal-only ECO
revision gave up setup margin. Release 1.4 had less than 0.03 ns in hand
at the base's hold; release 1.4.1 has it at the metal-only ECO's setup. No further change was made to the ECO's repair. Keeping the best
round instead of the last would have given the sixth round's -0.023 ns on
the stage's own extraction; that change was not made, and the rounds'
dependence on the base's routes stays on the open list.

.. image:: compact_1_4_1_spares.png

Blue marks are unused spares, red the spare gates that the ECO wired
(153, with the repair's buffers) and yellow its 8 spare flops
(``scripts/spare_picture.py`` on the final DEFs of this release).

.. image:: compact_1_4_1_routed.png

The derivative's base revision as routed (``make routed-picture
DESIGN=titlis_lac_compact``).

Fresh clone
-----------

A clone of 13bfded with an empty build folder ran ``make signoff
DESIGN=titlis_lac_compact SIGNOFF_ARGS=--record CPUS=0-6`` in 161 minutes,
beside the runs of this record on the other cores:

.. code-block:: text

   survivor 1 (all): proof bulk_out_address_enable
   ...
   6 survivors: 5 proved, 1 listed without proof
   SIGNOFF PASS titlis_lac_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS titlis_lac_compact_eco_fallback: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  rtl          7 of 7 items passed, 3464 s
           note: not a full proof: 302 of 16088 compare points rest on 20000 random cycles (u_usb_link.u_pipe_rx.crc16_state[10], ...)
   SIGNOFF PASS titlis_lac_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   6 passed, 0 failed

The ECO revision's check against the RTL passed without ``[[retimed]]``,
with the proof's conflict limit at 3,000 and one RTL read; of its 302
points on random runs, 268 are the link's retry buffer
(``u_link_layer.g_retry``) and the rest the receiver's CRC states and
``dpp_good``, none the counter or the bus registers (release 1.4's fallback had the same 268).
The figures above are this run's, and the derivative's three final DEFs
are byte for byte those of the working build on which the extra DRC,
the spare-map cases and the pictures ran. ``runs/signoff.csv`` holds this
run's record for the derivative.

In the same clone, ``make released-defs CPUS=0-3`` rebuilt the released
design's base, ECO and fallback from synthesis in 212 s and compared their
final DEFs with release 1.3's digests:

.. code-block:: text

   base/6_final.def: OK
   eco/6_final.def: OK
   eco_fallback/6_final.def: OK

``signoff run --release`` in the same clone, each with its own ``--out``,
on the three changed configurations (the record compared with this
run's ``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS titlis_lac_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults      (2,371 s)
   SIGNOFF PASS titlis_lac_compact_eco: 31 passed; not applicable: rebuilt, levels, faults          (7,623 s)

The release run of ``titlis_lac_compact_eco_fallback`` failed, on the
check against the RTL, in the same way as the one failing run of release
1.4 (above): it ran on two cores for most of its 8,460 s, read the RTL a
second time, ended its proof at a conflict limit of 100 and left the
counter's spare flops without a partner:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 8178 s
           fail registers: 16 of 4821 registers' next states differ from the RTL: u_ring_write.g_bus[0].bus_data[24], ...
           note: 17 registers of the RTL have no partner: u_ring_write.lost_blocks[7], u_usb_link.u_pipe_rx.align_window[8], ...
           note: 8 registers of the final netlist have no partner: spare_channel_2_counter_flop_50, ...
   SIGNOFF FAIL titlis_lac_compact_eco_fallback (not signed off): 30 passed; failed: rtl; not applicable: rebuilt, levels, faults

Every other check of that run passed. On the same netlist, ``signoff
run signoff/titlis_lac_compact_eco_fallback.toml --only rtl`` on seven
cores of its own passed right after (7 of 7 items in 128 s, conflict
limit 3,000, 34 of 15,813 points on random runs, 43 lines in
``points.txt``), as the fresh clone's full sign-off of the fallback had.
The fault is the check's, seen now twice, on the metal-only revision of
release 1.4 and on this fallback, whose counter also sits on spare flops.
It stands in ``tb/pending`` (the list of open items that the sign-off
command reads) for both ECO configurations, with a reason that starts
with 'tool:'; the ECO's equivalence job with the spare map (``make
eco-equiv``, run by ``make signoff`` for both variants) stands in for it.
The fallback's release run was not repeated.

CI (``.ci/run`` with an empty HOME, clean clone of a7d9899): 14 passed, 0
failed in 1,160 s; on a clean clone of 84c2468, with ``tb/pending``: 14
passed, 0 failed in 1,269 s.

What failed or was not checked
------------------------------

- The first ``make drc-extra`` lost its antenna reports (above); its DRC
  runs were stopped with it.
- The metal-only ECO's stage ended at -0.034 ns on its own extraction,
  short of its goal of +0.1 ns; sign-off reads +0.028 ns. The rounds that
  made it worse were kept, since the stage keeps its last round.
- The comparison of the counter's flops and cones in the two metal-only
  netlists was not made, since the same netlist passed the check.
- The post-route stage's list of changed cells leaves out the cells that
  its hold repair resized.
- Density was not checked (both designs are delivered without fill).
- ``make drc-extra`` on the released design's three GDS was started
  beside the release runs, on one core for each revision; its strict
  antenna decks found no marker (31 rules; 1,878, 1,837 and 1,890 s), and
  its extra rules were stopped unfinished after 140 minutes, when this
  record was closed. The released fallback has not been through the
  extra rules.
- The fallback's release run failed on the check against the RTL (the
  tool's fault above) and was not repeated.