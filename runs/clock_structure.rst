Clock structure: trunk, root gates and local trees at both levels
=================================================================

Runs clock-0, clock-1 and clock-2 built both levels from the same
synthesized netlists as chip-3 and engine-3 (``make gds-engine gds-aisrx``,
three threads each). Run clock-0 is the committed flow, rebuilt unchanged. Run
clock-1 is the flow with the clock structure of the specification (section
Clock structure), built in the working copy, and run clock-2 is the same files
built again from scratch in a separate copy of the checkout. Runs clock-3 to
clock-6 are the second round on the same netlists.

Cause
-----

The committed flow left the trees to the tree builder with a cluster size and
a buffer distance. It balanced all 117 clock gates of the chip level and the
engines' clock pins in one pass from the pad, and reached the latest registers
only after up to 44 cells. The gates stood at depths 17 to 36 and were reached
1.2 to 3.3 ns after the pad at the slow corner, so most of the balancing was
done by chains in front of the gates, which run at idle. In the test modes the
lane and SPI registers sat behind their multiplexers on trees that the core
tree did not know, and reached ``capture`` at 3.16 ns against the core's
3.83 ns.

Fix
---

``flow/common/clock_tree.tcl`` runs before the flow's tree step at both
levels and finds the clock nets, gates, multiplexers and pads by query:

- a trunk of four ``sg13g2_buf_16`` from the ``clk`` pad up the south gap to
  the core's centre (chip level only);
- buffer trees behind every clock gate, then behind the test clock
  multiplexers and from the lane and SPI pads;
- last, the core tree from the trunk's end, built with ``test_mode`` high, so
  that the lane and SPI registers are balanced with the core registers as
  ``capture`` and ``shift`` see them. The engines' clock pins count with the
  insertion delay of their timing views.

``make clock-skew`` now holds each run to the specification's targets, and
also runs mode ``capture``.

A first build of this structure bounded the skew of every tree to 0.2 ns. Its
ECO stage added 1,094, 30 and 112 hold buffers (``capture``, ``func``,
``shift``), and placement estimates of the same structure with and without
the bound showed 1,357 against 701 hold buffers after the tree. The bound was
dropped. The same estimates with inverters allowed gave 1,553 tree cells
against 1,390, and with the 16x buffer barred 2,389 cells and 1 ns more
insertion delay.

Results
-------

.. list-table:: Chip level, ``clk`` at the slow corner, flat view of both levels (``make clock-skew``)
   :header-rows: 1

   * - Figure
     - Target
     - clock-0
     - clock-1 and clock-2
   * - clock buffers / inverters
     - 1,700 together
     - 652 / 1,799
     - 1,447 / 28
   * - deepest register, cells from the pad
     - 22
     - 44
     - 21
   * - insertion delay, chip registers (``func``)
     - 3.2 ns
     - 3.28 to 3.76 ns
     - 2.56 to 2.88 ns
   * - skew, chip registers (``func``)
     - 0.60 ns
     - 0.480 ns
     - 0.321 ns
   * - skew, chip, lane and SPI registers (``capture``)
     - 0.60 ns
     - 0.676 ns
     - 0.330 ns
   * - skew, every ``clk`` register of both levels (``func``)
     - 0.60 ns
     - 0.480 ns
     - 0.484 ns
   * - SRAM clock pins
     - 1.0 ns early to 0.60 ns late
     - 2.38 to 3.58 ns
     - 1.77 to 2.95 ns (0.79 early, 0.39 late)
   * - clock tree power at idle (typ, 1.2 V)
     - 1.8 mW
     - 3.06 mW (run checks-1)
     - 2.05 mW

.. list-table:: Engine, one instance
   :header-rows: 1

   * - Figure
     - Target
     - clock-0
     - clock-1 and clock-2
   * - clock buffers / inverters
     - 450 together
     - 71 / 321
     - 301 / 0
   * - deepest register, cells from the clock pin
     - 18
     - 16
     - 6
   * - insertion delay from the clock pin
     - 1.4 ns
     - 1.28 ns
     - 1.00 ns
   * - skew
     - 0.15 ns
     - 0.075 ns
     - 0.110 ns

Run clock-1 cut the ECO's hold buffers in ``capture`` from 1,637 to 964 and
raised the chip's sign-off setup slack from +0.273 to +0.718 ns. Its idle
clock tree power missed the specification's 1.8 mW: 1.87 mW of it is the
ungated core tree, whose 190 buffers reach 117 gates and 97 ungated
registers. The chip level's standard-cell area rose 4.1% (644,397 to
670,744 um2), and the clock tree's power at full load from 4.69 to 6.08 mW.

Run clock-3 added a sizing step after the tree, judged by skew alone with a
slew aim of 0.15 ns (the router's own command, named in the tools' README).
It sized the chip's tree down to a third of its area (637,934 um2 in all),
but left 3.65 ns of insertion delay and 0.74 ns of skew, and was not kept.

Second round: tree cell sizes and hold padding
----------------------------------------------

Cause
~~~~~

We rebuilt the tree step on clock-1's placed chip (16 s a trial) and counted
the cells after each stage of the hook. The trees behind the gates came out
of their own step with 788 ``sg13g2_buf_8`` and 258 ``sg13g2_buf_16``. The
core tree's step then resized every cell below it, and 1,233 cells were 16x
at the end, most of them leaf buffers driving 35 fF on average (6.4 loads).
A buffer list for the whole hook did not change that count (1,230), because
the core tree's step ignores it for the trees it balances. The leaves also
aim at 84 ps of slew at the slow corner, taken from the libraries, where
sign-off allows 150 ps at typical.

The ECO's hold repair pads every end under the margin, and by default also
keeps some slack in hand at ends that meet it. In run clock-1 that gave 964
hold buffers in ``capture``, where the worst end had met hold at +0.013 ns before
the ECO.

Fix
~~~

- The hook holds each finished tree with ``set_dont_touch`` while the trees
  above it are built, and releases them at the end.
- Every tree's leaf clusters are driven by ``sg13g2_buf_4``
  (``-sink_clustering_buffer``); the levels above are sized from their loads
  by the tree builder.
- The trees aim at 0.2 ns of slew at the slow corner (``tools/flow.mk``).
- The ECO pads only the ends that miss the hold margin (``tools/flow.mk``).

The trials, at the tree step on clock-1's placed chip with placement
estimates (slow corner, every clock running):

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock cells
     - 16x
     - Clock cell area (um2)
     - Ungated tree (pF)
     - Ungated tree power (mW)
     - Insertion, skew (ns)
   * - clock-1 as built
     - 1,472
     - 1,233
     - 58,966
     - 5.74
     - 1.54
     - 2.71 to 3.04, 0.326
   * - slew aim 0.3 ns
     - 1,247
     - 1,170
     - 53,844
     - 5.56
     - 1.04
     - 2.67 to 3.05, 0.381
   * - finished trees held
     - 1,539
     - 306
     - 37,578
     - 6.18
     - 1.64
     - 2.70 to 2.99, 0.291
   * - held, only ``buf_2`` and ``buf_4``
     - 1,842
     - 4
     - 20,065
     - 5.92
     - 1.36
     - 3.24 to 3.81, 0.575
   * - held, slew aim 0.18 ns
     - 1,276
     - 359
     - 32,706
     - 5.52
     - 1.20
     - 2.81 to 3.08, 0.274
   * - held, slew aim 0.2 ns, ``buf_4`` leaves (kept)
     - 1,407
     - 128
     - 25,193
     - 5.77
     - 1.29
     - 2.91 to 3.17, 0.260

The kept trial cut the power of every clock buffer with all clocks running
from 16.6 to 9.0 mW. Clusters of at most 60 um cost 624 more cells than the
same trial without the bound. A slew aim of 0.3 ns was not kept, because the
0.2 ns aim already gives 115 ps at typical against sign-off's 150 ps. Moving
root gates towards the trunk was not tried again in this round.

Run clock-4 built both levels with the tree changes alone. Its chip ECO
added 521, 42 and 747 cells (``capture``, ``shift``, ``func``), although
only 37 and 9 ends of ``capture`` and ``func`` missed the margin before it:
the repair pads the ends that meet the margin narrowly too. Run clock-5 added
a hold margin of 0.03 ns for the other ends in modes ``capture`` and
``shift``, with the 0.1 ns of the flow kept at the SRAM inputs (a larger hold
uncertainty at the macros' clock pins), and padding of missed ends only. Its
ECO added 68, 0 and 3 cells (``capture``, ``shift``, ``func``), but sign-off
failed hold in ``capture`` and ``shift`` at the fast corner::

    fail hold/capture/fast_1p32V_m40C: -0.047225 ns (at least 0),
      u_core.u_regs.response_data[23]$_DFFE_PP0P_/Q to u_core.u_spi_slave.tx_shift[23]$_DFF_PP0_/D;
      32 of 12511 endpoints miss, by 0.9878 ns in all

The router's timer put that path at +0.032 ns. Sign-off's parasitics make the
SPI tree's leaf 0.18 ns later and the register tree's 0.10 ns later, so a
path between two trees loses about 0.08 ns. The 0.1 ns margin therefore stays
for every end in every mode, and run clock-6 keeps only the padding of missed
ends.

Results
~~~~~~~

Run clock-6 is the build that we keep. Both levels passed sign-off's slack,
electrical and clocks checks (``--only slack,electrical,clocks``) in every
mode and corner, and ``make clock-skew`` met every target:

.. list-table:: Chip level, slow corner unless stated
   :header-rows: 1

   * - Figure
     - Target
     - clock-1
     - clock-6
   * - clock buffers / inverters
     - 1,700 together
     - 1,447 / 28
     - 1,407 / 28
   * - buffers by size, 1x / 2x / 4x / 8x / 16x
     -
     - 93 / 22 / 18 / 79 / 1,233 (tree step)
     - 20 / 43 / 997 / 221 / 124
   * - ungated tree after the tree step, trunk included
     -
     - 194 buffers, 5.71 pF
     - 78 buffers, 5.53 pF
   * - deepest register, cells from the pad
     - 22
     - 21
     - 20
   * - insertion delay, chip registers (``func``)
     - 3.2 ns
     - 2.56 to 2.88 ns
     - 2.59 to 2.95 ns
   * - skew, chip registers (``func``)
     - 0.60 ns
     - 0.321 ns
     - 0.365 ns
   * - skew, chip, lane and SPI registers (``capture``)
     - 0.60 ns
     - 0.330 ns
     - 0.433 ns
   * - skew, every ``clk`` register of both levels
     - 0.60 ns
     - 0.484 ns
     - 0.518 ns
   * - SRAM clock pins, early / late
     - 1.0 / 0.60 ns
     - 0.79 / 0.39 ns
     - 0.82 / 0.29 ns
   * - clock pin slew at typical (sign-off)
     - 150 ps
     - 53 ps
     - 115 ps
   * - clock cell area
     -
     - 58,966 um2
     - 25,873 um2
   * - standard-cell area
     -
     - 670,744 um2
     - 630,780 um2
   * - ECO cells, ``capture`` / ``shift`` / ``func``
     -
     - 1,055 / 84 / 22
     - 104 / 1 / 1
   * - ECO hold buffers, ``capture`` / ``shift`` / ``func``
     -
     - 964 / 77 / 19
     - 99 / 1 / 0
   * - sign-off setup slack
     - 0
     - +0.718 ns
     - +0.202 ns
   * - sign-off hold slack (fast)
     - 0
     - +0.124 ns
     - +0.035 ns
   * - clock tree power at idle (typ, 1.2 V)
     - 1.8 mW
     - 2.05 mW
     - 1.49 mW

.. list-table:: Engine, one instance
   :header-rows: 1

   * - Figure
     - Target
     - clock-1
     - clock-6
   * - clock buffers
     - 450
     - 301
     - 301
   * - buffers by size, 1x / 2x / 4x / 8x / 16x
     -
     - 1 / 2 / 26 / 10 / 262 (tree step)
     - 3 / 9 / 244 / 38 / 7
   * - insertion delay from the clock pin
     - 1.4 ns
     - 1.00 ns
     - 1.03 ns
   * - skew
     - 0.15 ns
     - 0.110 ns
     - 0.123 ns
   * - clock cell area
     -
     - 12,523 um2
     - 4,859 um2
   * - standard-cell area
     -
     - 283,023 um2
     - 274,731 um2
   * - ECO cells, ``capture`` / ``func``
     -
     - 101 / 1
     - 2 / 0
   * - sign-off setup / hold slack
     - 0
     - +0.610 / +0.133 ns
     - +0.858 / +0.089 ns

The counts by size are walked from the four clock pads, so they leave out the
two buffers and one inverter behind ``spi_cs_n`` that ``make clock-skew``
counts. Clock-1's counts marked "tree step" come from the tree step rebuilt
on its placed chip, which gave the same cells as the routed run within two.

The chip's setup slack fell to +0.202 ns on one path, from ``scan_in[7]``
through the delay cells that hold in mode ``shift`` needs, to the ``SCD``
pin of ``g_stream[6].u_ring.write_pointer[4]``. In the functional modes the
scan inputs are given half a period only so that they stay constrained. The
next path has +0.894 ns, against +0.718 ns in run clock-1. The chip's hold
slack of +0.035 ns is in modes ``capture`` and ``shift`` at the fast corner.
Global routing overflow over the adjusted capacity rose from 994 to 2,519
tracks, none over the real capacity.

The power runs (``make power-ratios POWER_FINAL_DIR=build/power/clock-6``,
typ, 1.2 V, activity annotated on 99.77% of driven nets) give the chip
level's clock tree, the trunk and every tree buffer:

.. list-table::
   :header-rows: 1

   * - Workload and window
     - clock-1
     - clock-6
   * - idle, 22,431 to 282,831 ns
     - 2.05 mW
     - 1.49 mW
   * - partial, 267,120 to 353,654 ns
     - 3.19 mW
     - 2.03 mW
   * - full, 644,347 to 690,498 ns (clock-1)
     - 6.08 mW
     -
   * - full, 225,971 to 271,124 ns (clock-6)
     -
     - 4.52 mW

The idle figure now meets the specification's 1.8 mW. The bench's full-load
window moved between the two runs, and now covers a burst on every stream,
so the full-load figures and the ratios cannot be compared. In run clock-6
the idle load is 6.8% of full load (2.21 of 32.34 mW) and the partial load
38.0% (12.29 mW), against the specification's 15% and 35%. The decoding
engine draws 8.30 mW in the partial window, against 9.77 mW in run clock-1.

What was not run: the whole sign-off, DRC, LVS, IR drop, the gate-level and
scan shift simulations and the equivalence check on the clock-6 layout.
Moving root gates towards the trunk, which had cut the ungated tree's load
from 6.7 to 5.2 pF at the cost of 3.2 ns of setup on the enable paths, was
not tried again.

Third round: gates behind gates
-------------------------------

Run clock-7 built both levels from the synthesized netlists of commit
98b5eab, whose engine has most of its registers behind new clock gates
(``make gds-engine gds-aisrx``, four threads). The build of that commit
(run int-2) missed the engine's skew target at the slow corner in every mode
of ``make clock-skew``::

    g_engine[0] skew 0.755 over 0.15

Cause
~~~~~

The engine now holds 21 gates, and the twelve CORDIC stage gates stand behind
its front gate. The hook built all gated trees in one call of the tree
builder, which counts the delay behind a gate only for trees that stand before
the call. The front gate's tree therefore balanced the CORDIC ``valid``
registers with the clock pins of the stage gates, not with the registers
behind them, and left them a whole stage tree (about 0.55 ns) early. The core
tree did count the finished trees, and left the root-level registers within
0.2 ns of the gated ones at the tree step. We rebuilt the tree step on run
int-2's placed engine (placement estimates, slow corner):

.. list-table::
   :header-rows: 1

   * - Trial
     - Earliest register
     - Latest register
     - Skew
   * - one call for every gated tree (run int-2)
     - 0.767 ns (``u_cordic_first.valid[2]``)
     - 1.532 ns (``u_cordic_first.stage3[16]``)
     - 0.764 ns
   * - inner gates first
     - 1.413 ns
     - 1.544 ns
     - 0.131 ns
   * - inner gates first, core tree bounded to 0.08 ns (not kept)
     - 1.437 ns
     - 1.526 ns
     - 0.089 ns

Fix
~~~

``flow/common/clock_tree.tcl`` builds the gated trees in rounds, by query at
both levels. A gate's tree is built once the trees of every gate behind it
(through buffers) are finished and held, so the engine's trees come in two
rounds: the stage gates and the gates without gates behind them, then the
front gate. The chip level also takes two rounds, for the burst gate of
``clk_rst`` (behind it the register file's three burst gates) and the FIFO
gate (behind it the message FIFO's memory gate). The bound on the core tree
was not kept, because the rounds alone met the target.

Results
~~~~~~~

The engine met every target. The flat view of run int-2's chip with run
clock-7's engine gave the same engine figures as run clock-7's own chip
(within 0.007 ns):

.. list-table:: Engine, slow corner, flat view of both levels (``make clock-skew``)
   :header-rows: 1

   * - Figure
     - Target
     - int-2
     - clock-7
   * - skew, ``g_engine[0]`` / ``g_engine[1]``
     - 0.15 ns
     - 0.755 ns
     - 0.120 / 0.119 ns
   * - insertion delay from the clock pin
     - 1.4 ns
     - 1.35 ns
     - 1.393 / 1.398 ns
   * - clock buffers
     - 450
     -
     - 348
   * - deepest register, cells from the clock pin
     - 18
     -
     - 7
   * - hold buffers after the tree
     -
     - 116
     - 41
   * - ECO cells, ``capture`` / ``shift`` / ``func``
     -
     -
     - 4 / 0 / 0
   * - sign-off setup / hold slack
     - 0
     -
     - +0.710 / +0.103 ns

The engine's sign-off passed slack, electrical and clocks (``signoff run
signoff/engine.toml --only slack,electrical,clocks``). Its insertion delay
is 0.007 ns inside the target, because the front gate's registers now wait
for the stage trees.

The chip level missed two targets in run clock-7 at the slow corner:

.. list-table:: Chip level, slow corner (``make clock-skew``)
   :header-rows: 1

   * - Figure
     - Target
     - int-2
     - clock-7
   * - insertion delay, chip registers
     - 3.2 ns
     - 3.027 ns
     - 3.491 ns (missed)
   * - skew, chip registers (``func`` / ``shift`` and ``capture``)
     - 0.60 ns
     - 0.395 ns (``func``)
     - 0.482 / 0.616 ns (missed in ``shift`` and ``capture``)
   * - skew, every ``clk`` register of both levels
     - 0.60 ns
     -
     - 0.601 / 0.616 ns (missed)
   * - clock buffers and inverters
     - 1,700
     - 1,389
     - 1,391
   * - deepest register, cells from the pad
     - 22
     - 16
     - 20
   * - hold buffers after the tree / ECO in ``capture``
     -
     -
     - 810 / 55

The latest chip registers (``g_stream[3].u_ring.write_pointer``, 3.49 ns) sit
behind their ring's sample gate, which the core tree reaches at 3.26 ns
through a chain of six 16x buffers. The rounds are not the cause. On run
clock-7's placed chip, the tree step rebuilt with the single call of run
int-2 gave the same core tree as the rounds (0.97 to 2.85 ns at the tree
step, against 0.96 to 2.40 ns in run int-2's own build), with chip registers
at 3.17 to 3.63 ns against 3.20 to 3.60 ns. The chip was placed again in run
clock-7 against the new engine views, so its placement, rather than the hook,
moved the core tree. That was not settled.

The chip's sign-off passed slack, electrical and clocks in every mode and
corner (setup +0.568 ns, hold +0.057 ns at the fast corner), so the chip's
clock targets are the miss. The whole sign-off, DRC, LVS, the power runs, the
gate-level simulations and the equivalence check were not run on the clock-7
layouts.

Fourth round: hardened blocks off the core tree
-----------------------------------------------

Run int-4 met every clock target but one. ``make clock-skew`` at the slow
corner, every mode::

    SKEW func slow_1p08V_125C target chip         insertion    3.255  target 3.2  MISSED

Run int-5 (the fanout fix of the test clock multiplexers) reached 3.369 ns.
Run clock-8 is the chip level of commit 0ea1f9a with the change below,
placed and routed from run int-4's synthesized netlist and engine views
(``make gds-aisrx``, four threads), so that only the chip's layout was
built again.

Cause
~~~~~

We traced the latest registers of run int-4 through the flat view at the
slow corner. Their clocks pass the pad (0.14 ns), the four trunk stages
(0.68 ns at the trunk's end) and a core tree of one to nine levels:

.. list-table::
   :header-rows: 1

   * - Branch
     - Gate reached
     - Registers
     - Behind the gate
   * - scheduler's scan gate (4 registers, no tree)
     - 2.962 ns
     - 3.255 ns
     - 0.294 ns
   * - receive gate, sync work gate, its tree
     - 1.143 ns
     - 2.852 to 3.237 ns
     - 2.094 ns
   * - ungated registers (``pps`` synchronizer)
     -
     - 2.842 to 3.211 ns
     -
   * - dispatch gate, ring port and data gates
     - 0.898 ns
     - 2.816 to 3.037 ns
     - 2.139 ns
   * - engine 0, from its clock pin (1.59 ns)
     -
     - 2.851 to 2.973 ns
     - 1.384 ns

The deep branches behind the receive and dispatch gates are reached within
two stages of the trunk's end. The ungated registers, which need no delay,
are padded by nine levels to 3.21 ns, so the core tree balances every branch
on a target near 3.2 ns. The tree builder's log of the engine gates' trees
shows where that target comes from::

    [INFO CTS-0010]  Clock net "_00719_" has 3 sinks.
    [INFO CTS-0102]  Path depth 3 - 16
    [INFO CTS-0901]  Latency 606.1 - 2314.9 ps, skew 1708.8 ps, ...

An engine gate drives the engine's clock pin and two scan lockup latches.
The builder counts the pin with about 1.7 ns of insertion delay from the
engine's timing view, where the engine's registers sit 1.26 to 1.39 ns
behind it, and pads the latches to match (path depth 16, against 3 to the
pin, and 20 buffers in the tree). The core
tree (``Latency 822.3 - 2606.1 ps`` from the trunk's end) then balanced
every chip register on that branch, about 0.3 ns after the engines' own
registers. The scan gate, whose four registers get no tree, comes out a
gate delay later still.

On run int-4's placed chip, the tree step rebuilt with the engine gates
taken off the core tree gave chip registers at 2.79 to 3.04 ns against 2.92
to 3.32 ns (placement estimates, 10 s a trial). The other trials moved the
latest register by 0.15 ns at most, or made it later:

.. list-table::
   :header-rows: 1

   * - Trial at the tree step
     - Latest chip register
   * - committed hook (as run int-5)
     - 3.322 ns
   * - receive and dispatch gates off the core tree, engine gates on it
     - 3.220 ns
   * - 16x buffer at the core tree's root
     - 3.204 ns
   * - one buffer behind each gate that the builder leaves without a tree
     - 3.174 ns
   * - slew aim 0.15 ns in place of 0.2 ns
     - 3.184 ns
   * - receive and dispatch gates moved to the trunk's end
     - 3.225 ns
   * - ring data gates, or every gate, moved to the middle of its loads
     - 3.480 / 3.924 ns
   * - engine gates off the core tree (kept)
     - 3.039 ns

Fix
~~~

``flow/common/clock_tree.tcl`` finds the root gates whose trees reach a
hardened block that is not a memory (the two engine gates) and leaves them on
the trunk's last net. Every other load of that net moves behind a new
``sg13g2_buf_16`` at the trunk's end, and the core tree is built from its
output. The engines' branches are then not balanced by the core tree. Their
registers land at 2.78 to 2.95 ns, inside the chip level's own spread.

Results
~~~~~~~

Run int-5 is the committed flow on the same netlists (86bacef, with the
fanout fix); run clock-8 adds the change. Figures at the slow corner from
``make clock-skew`` unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - int-4
     - int-5
     - clock-8
   * - insertion delay, chip registers
     - 3.2 ns
     - 3.255 ns (missed)
     - 3.369 ns (missed)
     - 3.055 ns
   * - skew, chip registers (``func`` / ``shift`` and ``capture``)
     - 0.60 ns
     - 0.594 / 0.594 ns
     - 0.592 / 0.592 ns
     - 0.386 / 0.532 ns
   * - skew, every ``clk`` register of both levels
     - 0.60 ns
     - 0.594 ns
     - 0.592 ns
     - 0.386 / 0.532 ns
   * - SRAM clock pins, early / late (``func``)
     - 1.0 / 0.60 ns
     - 0.552 / 0.315 ns
     - 0.635 / 0.357 ns
     - 0.545 / 0.296 ns
   * - clock buffers and inverters (``func``)
     - 1,700
     - 1,564
     - 1,557
     - 1,566
   * - deepest sink, cells from the pad
     - 22
     - 21
     - 21
     - 21
   * - engine insertion / skew
     - 1.4 / 0.15 ns
     - 1.390 / 0.122 ns
     - 1.390 / 0.122 ns
     - 1.391 / 0.122 ns
   * - hold buffers: tree step / global route / ECO ``capture``, ``shift``, ``func``
     -
     - 1,402 / 648 / 40, 2, 0
     - 1,399 / 988 / 131, 0, 0
     - 1,541 / 1,388 / 143, 0, 0
   * - hold buffers in the final layout
     -
     - 2,092
     - 2,518
     - 3,072
   * - standard cells (fill and decap left out)
     -
     - 641,378 um2, 35,189
     -
     - 650,892 um2, 35,871
   * - sign-off setup / hold slack
     - 0
     - +0.225 / +0.059 ns
     - +0.189 / +0.057 ns
     - +0.231 / +0.014 ns

The hold padding grew. After the tree, with placement estimates, fewer ends
miss the flow's hold margin than in run int-5 (2,259 against 2,711 ends under
0.1 ns, flow constraints). The growth comes at global routing, where the
worst ends are scan inputs of ungated and scan-gate registers
(``u_sched.scan_index[3]/SCD``, -0.418 ns against -0.307 ns in run int-5).
We did not trace these ends further. These registers are no longer padded
to the engines' branch, and a likely cause is that their longer, less
buffered clock wires come out later with global-route parasitics than with
the estimates that the tree was built on. Two variants built in full did not
cure it. With the receive and dispatch gates also on the trunk's end,
insertion fell to 2.875 ns and the hold buffers to 2,499, but the engines'
registers came last (3.048 ns) and the skew over every register missed
(0.605 ns in ``func``, 0.740 ns in ``capture``). With one buffer behind each
gate that the builder leaves without a tree, insertion was 3.047 ns, skew
0.400 / 0.483 ns, and 3,261 hold buffers.

Sign-off (``signoff run signoff/aisrx.toml --only slack,electrical,clocks``)
passed slack 84 of 84, electrical 37 of 37 and clocks 38 of 38. The worst
setup end is still the dispatch gate's enable, now from engine 0. The worst
hold end is in modes ``capture`` and ``shift`` at the fast corner::

    u_core.u_spi_slave.request_toggle -> u_core.u_spi_slave.u_request_sync.first_stage
    0.0137   slack (MET)

Run int-5's worst hold slack was +0.057 ns.

What was not run on run clock-8: the whole sign-off, DRC, LVS, IR drop, the
power runs (the ungated tree now holds one more 16x buffer and two long nets
from the trunk's end to the engine gates), the gate-level and scan shift
simulations and the equivalence check.

The change was integrated as commit ab48705 and built with the engine pins'
diodes and output buffers as run int-7. There ``make clock-skew`` met every
target (insertion 3.056 ns, skew 0.397 ns in ``func`` and 0.528 ns in
``capture``) and the sign-off's slack passed 84 of 84, but the flat timing
of both levels missed setup at the slow corner in modes ``func`` and
``bist``:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Worst setup (ns)
     - Ends
   * - the router's, as ``make flat-timing`` reads them
     - -0.394
     - five, in the ``queue_drops`` and ``ring_overruns`` counters
   * - the sign-off's extraction
     - -0.319
     - engine 0's ``state[0]`` to its ``request_count[8]`` through the ring
       handshake, the two counters and the dispatch gate's enable

The counters' ends now sat 0.4 ns earlier than their sources behind the
dispatch gate, and the ring handshake, which the sign-off times through the
engine's view with +0.113 ns, reads 0.43 ns worse flat. With the engine
gates on the core tree, as before, every register is balanced on the
engines' branch. The change was taken back in commit 859281d, and the
insertion target stays open.

Release 1.1: cut resistance and a skew bound
--------------------------------------------

Two changes of release 1.1 move the clock figures. The final extraction now
takes the kit's cut resistances (20 ohm per cut on Via1 to Via4), a tenth of
which the platform's RC script had given, and ``make clock-skew`` reads that
extraction. The spare groups also changed every placement, and the tree
builder's results moved with it by up to 0.1 ns, since its own skew bound is
a tenth of the period (0.868 ns). The trees are now built with a bound
from the specification's targets: 0.10 ns in the engine against its 0.15 ns,
and 0.45 ns at the chip level against 0.60 ns (``CLOCK_TREE_MAX_SKEW``).

Release 1.0's layout was timed again with both levels extracted with the
kit's cut resistances (run rebuild-1.0, ``make clock-skew`` in mode ``func``
at slow), so that its figures compare with those of release 1.1:

.. list-table:: ``make clock-skew``, mode ``func``, slow corner (ns)
   :header-rows: 1

   * - Figure
     - Target
     - rel-1, as released
     - rebuild-1.0, kit's cut resistance
     - spare-3, no bound
     - rel-2 and rel-3, bound
   * - chip insertion
     - 3.2
     - 3.370
     - 3.553
     - 3.801
     - 3.689
   * - chip skew
     - 0.60
     - 0.551
     - 0.577
     - 0.620
     - 0.438
   * - engine insertion, ``g_engine[0]`` / ``[1]``
     - 1.4
     - 1.390
     - 1.398 / 1.408
     - 1.504 / 1.477
     - 1.497 / 1.473
   * - engine skew
     - 0.15
     - met
     - 0.108 / 0.106
     - 0.181 / 0.185
     - 0.103 / 0.105
   * - every clk register
     - 0.60
     - 0.596
     - 0.698
     - 0.668
     - 0.530

Release 1.0 met its engine and spread targets on the lighter extraction
only. With the bound every skew target is met, and the insertion delays
carry the cost: the engine's tree balances its early registers onto its
latest, 1.497 ns against 1.4, and the chip's tree, which counts each
engine's insertion, ends at 3.689 ns against 3.2. Run spare-3 is commit
2d45b0d, built on a clean clone and stopped after its layout; run rel-2 is
the release build of commit 36b0dfb, and run rel-3 the release build of
commit 80db644, which gave the same layout byte for byte and the same
figures.

Release 1.5: the core trees' cells
----------------------------------

Release 1.4's engine, with 250 more registers and a taller outline, read
1.621 and 1.606 ns of insertion delay and the chip 3.938 ns, with 0.754 ns
over every clk register and 457 clock cells per engine. Release 1.5's
estimate brings the engine back to 1,950 registers and its square outline.
We laid out both levels in four runs and read each with ``scripts/clock_skew.tcl``
in mode func at slow. Runs clk-b to clk-d read the flow's own final
extraction, which gave exactly the sign-off extraction's figures on run
clk-c. Run clk-a read the sign-off extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - clk-a
     - clk-b
     - clk-c
     - clk-d
   * - chip insertion
     - 3.637
     - 3.557
     - 3.678
     - 3.869
     - 3.489
   * - engine insertion, ``g_engine[0]`` / ``[1]``
     - 1.585 / 1.574
     - 1.560 / 1.575
     - 1.668 / 1.666
     - 1.550 / 1.510
     - 1.550 / 1.511
   * - engine skew
     - met
     - 0.143 / 0.143
     - 0.156 / 0.156
     - 0.142 / 0.137
     - 0.142 / 0.137
   * - every clk register
     - 0.608
     - 0.480
     - 0.610
     - 0.731
     - 0.479
   * - engine clock cells
     - within 450
     - 360
     - 361
     - 344
     - 344

Run clk-a (commit d61b191) missed release 1.2's figure on engine 1 by 1 ps.
Its engine tree drove the five branches above the pass gates through a 1x
buffer at 0.36 ns of slew, 0.44 ns of the engine's insertion delay:

::

     5    0.056    0.359    0.440    2.084 ^ u_core.g_engine[1].u_engine/clkbuf_0_clk/X (sg13g2_buf_1)

Naming an 8x root cell (clk-b) only added a stage, since the tree builder
hung the same 1x buffer below it. Building each level's core tree from 4x,
8x and 16x buffers alone (``CLOCK_TREE_CORE_CELLS``) removed it in the
engine (clk-c), but the chip's tree, still free to use 1x and 2x stages,
then reached a sync detector's gated registers at 3.869 ns. With the same
cell list at both levels (clk-d, commit 01b8953) every figure is better
than release 1.2's. The specification's 3.2 and 1.4 ns stay missed, and so
stand in ``signoff/pending``.
