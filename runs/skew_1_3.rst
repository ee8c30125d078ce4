Clock skew of release 1.3
=========================

The project's clock check gave release 1.2 a skew of 0.159 ns (``pipe_clk``, with 0.153 ns on
``sample_clk``). Release 1.3 gives 0.251 ns on the base revision and 0.273 ns on the metal-only
ECO revision, against the check's 0.3 ns. Both figures are ``sample_clk`` at the slow corner.
The two modes give the same trees, so ``func`` and ``shift`` read alike, and the typical and
fast corners are set by the same sinks (base 0.204 and 0.167 ns, ECO 0.221 and 0.179 ns).
``pipe_clk`` went from 0.159 to 0.183 ns.

We read the fresh clone's sign-off parasitics of release 1.3 and walked every clock pin back
to its port, with the arrival and fanout at each tree cell.

Where the skew is
-----------------

.. code-block:: text

   base, earliest  1.301  spare_channel_6_general_flop_18/CLK
     root buf_16 0.197, channel trunk_3_0 buf_16 0.408, trunk_2_1 buf_16 (2 loads) 0.628,
     trunk_1_3 buf_4 (2) 0.870, channel_6 tap buf_4 (1) 1.041, branch buf_4 (1) 1.172,
     eco leaf buf_4 (1) 1.301
   next            1.303  spare_channel_5_general_flop_18/CLK, the same shape under trunk_1_2
   first other     1.324  u_ring_write.g_release[3].u_sync.meta, channel slice 4

   base, latest    1.552  u_ring_write.write_enable[0,4,5] and spare_channel_2_general_flop_18
     root 0.197, trunk_3_0 0.408, trunk_2_0 buf_16 0.638, trunk_1_1 buf_16 (5) 0.917,
     channel_2 tap buf_8 (2) 1.173, branch_0 buf_4 (4) 1.351,
     eco leaf clock_sample_clk_channel_2_0_eco_014850 buf_4 (4) 1.549

   ECO, earliest   1.302  spare_channel_6_general_flop_18/CLK, as in the base
   ECO, latest     1.575  u_ring_write.write_enable[5], the same leaf

The early end is a spare flop alone on a chain of its own, the late end a leaf of four beside
the ``ring_write`` pointers that also holds a spare flop. Without the spare flops the base
would read 0.229 ns, and without every leaf that holds one 0.221 ns. For ``pipe_clk`` the
latest sink is ``spare_north_2_general_flop_18`` (1.523 ns), on a leaf with two reset
synchronizer flops about 190 um away. Without the leaves that hold spare flops, ``pipe_clk``
spreads 0.143 ns.

Cause
-----

The pool puts ``sample_clk`` flops in six regions where the clock had no free register: channel
slices 0, 1, 5, 6 and 7 and south slice 0. The clock structure gives every region with free
registers a tap, a branch and a leaf of its own, so each of these regions got a chain that
serves one to seven spare flops. Twenty tree cells drive spare flops alone. In channel slices
5 to 7 the only other sinks are SRAM clock pins. On such a chain a branch or leaf with one
load takes 0.13 ns, where a loaded one takes 0.18 to 0.20 ns.

The balance cannot slow such a chain. A smaller cell loads the stage above less, so on the
base layout a ``buf_1`` branch gives 1.282 ns and a ``buf_1`` leaf 1.271 ns, against 1.301 ns
as built. Only a delay cell helps (a ``dlygate4sd1_1`` leaf gives 1.381 ns), but the channel's
leaves are ECO leaves, whose ladder runs from ``buf_4`` to ``buf_16``, and taps and trunks are
not in the routed balance. South slice 0's leaf is already a delay cell and still arrives
0.097 ns early, behind a ``buf_8`` tap and a ``buf_4`` branch with one load each.

The late end moved from 1.526 to 1.552 ns in channel slices 2 and 3, whose leaves took five
spare flops.

The ECO revision changes no tree cell, and the clock wires keep their resistance. Their
capacitance grows by coupling to the ECO's new wires (the extraction's coupling entries went
from 525,904 to 534,796). The net of channel ``trunk_1_1`` goes from 0.148 to 0.162 pF, and the
branch net of channel slice 1 from 0.022 to 0.034 pF. The leaves of channel slices 1 and 2
and of the ``u_sample_in`` hold gate arrive 0.023 to 0.045 ns later.

The ECO revision's worst path (+0.150 ns) pays for this. It launches at
``spare_channel_2_general_flop_18`` on the latest leaf (1.575 ns) and captures at
``spare_channel_1_write3_3_flop_42`` on one of the pool's chains (1.403 ns, 1.269 ns with the
early derate). After 0.061 ns of reconvergence credit the clocks take 0.245 ns of that path.
The counter's eight spare flops stand between 1.403 and 1.575 ns.

Trials
------

Each trial is a copy of the checkout at 64d12c7 built with ``make gds`` from the fresh clone's
synthesis. Its parasitics come from ``signoff run --only parasitics`` and its figures from
``scripts/clock_check.py`` at the slow corner in ``func``.

- A leaves the pool out of the flow.
- B keeps the pool and lets the routed balance put a ``dlygate4sd1_1`` on a branch that drives
  a single leaf.
- C places each spare flop beside the nearest free register of its clock in its band, with
  a tie cell of its own. The flops of channel slices 0, 1, 5, 6 and 7 moved 185 to 1,209 um
  from their clusters, and the others at most 285 um.
- D is C and B together.

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 10 22 10

   * - Build
     - Tree cells
     - ``sample_clk`` min/mean/max (ns)
     - Skew (ns)
     - ``pipe_clk`` min/mean/max (ns)
     - Skew (ns)
   * - Release 1.3, base
     - 1,362
     - 1.301/1.447/1.552
     - 0.251
     - 1.340/1.410/1.523
     - 0.183
   * - A, no pool
     - 1,331
     - 1.372/1.442/1.526
     - 0.153
     - 1.343/1.416/1.502
     - 0.159
   * - B, delay on single-leaf branches
     - 1,362
     - 1.358/1.450/1.546
     - 0.188
     - 1.358/1.411/1.523
     - 0.165
   * - C, spare flops beside free registers
     - 1,350
     - 1.302/1.412/1.487
     - 0.186
     - 1.368/1.422/1.487
     - 0.118
   * - D, C and B
     - 1,350
     - 1.330/1.415/1.488
     - 0.158
     - 1.371/1.422/1.487
     - 0.116

A gives release 1.2's clock figures to the picosecond, with its 1,331 tree cells and 207 gate
copies, so the whole rise comes from the pool. In B the pool's flops still set both ends of
``sample_clk`` (``spare_channel_0_write3_1`` at 1.358 ns) and the late end of ``pipe_clk``. In C
no spare flop sets either end. The earliest sinks are then the seven ``u_cfg_sync`` flops of
north slice 3 (1.301 ns), behind a tap and a branch with one load each, whose channel trunk
now runs earlier. In D their branch takes a delay cell, and the ends are
``u_sample_in.port_data`` (1.330 ns) and the ``u_trigger.g_config[3]`` gate's leaf (1.488 ns).
D reads 0.112 and 0.077 ns on ``sample_clk`` at the typical and fast corners.

For D, ``signoff run --only parasitics,slack,clocks,electrical`` passed with setup +0.752 ns
and hold +0.025 ns, against +0.736 and +0.054 ns for release 1.3. The flow's own hold reading
at the fast corner fell from 0.058 ns to 0.041 ns in C and 0.031 ns in D, and we have not
traced which paths lost it. D's balance put the delay cell on 32 branches, SRAM branches among
them. C added 51 tie cells, and the routed utilization stayed at 53.2%.

Fix
---

The pool must add its flops to leaves that the clock already has. For a new design the two
scripts would change:

- ``flow/spares.tcl`` places each spare flop beside the nearest free register of its clock in
  its band, with its own tie cell, and not at its cluster. The tree then puts it on a leaf with
  its neighbours and builds no chain for it.
- The routed balance in ``flow/eco_timing.tcl`` may give a branch that drives one leaf the
  delay cell, because no buffer size slows a lightly loaded chain.

A ``-max_skew`` bound would not help, since the tree builder keeps the tree as built and no
sizing slows these chains. The metal-only ECO's wires should also keep their distance from the
tree's nets in the bands that hold spare clusters, for example by a spacing rule on those nets
(19 clock nets have a non-default rule now). We have not tried this.

Release 1.3 stands as released. Its base and ECO layouts are rebuilt and compared with their
digests by ``make released-defs``, and any change to its pool or tree would move both
revisions' layouts and need a new metal-only ECO and sign-off. Its skew of 0.251 and 0.273 ns
stays under the project's 0.3 ns.

The compact derivative
----------------------

The derivative's pool has 57 spare flops, and only three of them (channel slices 0, 1 and 7)
stand in regions where ``sample_clk`` has no free register. On its first signed-off base the
ends of the trees are not spare flops. ``sample_clk`` runs from ``u_packer.data_index``
(1.153 ns) to the ``u_trigger`` configuration registers (1.359 ns), and ``pipe_clk`` from the
SRAMs' ``B_CLK`` (1.278 ns) to ``u_ep0_bridge`` (1.451 ns), at the slow corner with sign-off's
parasitics.

We tried the first fix of the list above on the derivative (the three flops moved 316 to
732 um beside free registers of ``sample_clk``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Derivative base
     - ``sample_clk`` skew (ns)
     - ``pipe_clk`` skew (ns)
     - Metal-only ECO, flow's setup slack (ns)
   * - Spare flops at their clusters
     - 0.206
     - 0.167
     - +0.170
   * - Spare flops beside free registers
     - 0.212
     - 0.147
     - -0.072

The skew barely moved, since the pool did not set it, while the metal-only ECO on that base
missed setup by 0.072 ns at the flow's reading, on a path between registers of the base
(``u_packer.pair_index`` to ``u_ring_write.kept[1]``) that its repair rounds did not mend. We
did not trace which ECO wire slowed it. The derivative therefore keeps its spare flops at
their clusters. The skew figures come from ``scripts/clock_check.py`` on sign-off's
parasitics of each base (``signoff run --only parasitics,slack,clocks,electrical``).

Not run
-------

- The delay cell on single-leaf branches on the derivative.
- The metal-only ECO and the fallback on trials A to D. Their skew and the ECO's worst path
  with the flops moved are not known.
- Full sign-off of any trial. Only D ran the timing checks above.
- Release 1.2's own layout, which no build folder keeps. A stands in for it.
- The fallback of release 1.3 (0.252 ns) was not traced.
