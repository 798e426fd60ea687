Power by unit and the partial-load ratio
========================================

Run power-3 breaks the standard-cell power of the final netlists down by unit
and by class, at both levels, for the three workloads at typ 1.20 V and slow
1.08 V. Three RTL changes followed from it. They take a quarter off each
engine's power, but they lower the partial-load ratio only from 39.5% to
37.4% on the synthesized netlists and from 42.9% to 42.3% on the layout
with the new engine (typ). The chip level's own partial power and its
ungated root clock tree set a floor above 35% (see "Ratio arithmetic"), so
the item stays a miss.

Run power-4 then put root gates ahead of the receive path and the dispatch
side and took the scheduler's queue and the rings' read side off the clock
between changes (attempts 4 to 6). With the corrected full-load window, a new
chip layout meets both ratios at typ and slow (4.0% and 31.3% at typ, see
"Gating near the root").

Inputs
------

The final netlists, SPEF and activity dumps are those of the last complete
build in the working environment, whose chip-level clock tree has 324
buffers. That is the earlier build of commit 47d1f70 named in the layout
sign-off record, at 8.6% idle and 42.9% partial (typ). The clean rebuild of
run checks-1 (12.3% and 45.3%) was not at hand, so every layout figure here
names this build. Its timer reports were made again (``make power-ratios``)
and came out equal to the stored ones.

The workloads are the testbench's as they stand. In the full-load window the
lanes replay the first 64 bits of slot 0, so the streams see burst starts
rather than whole bursts. We measured with that stimulus unchanged.

.. list-table:: Windows
   :header-rows: 1

   * - Workload
     - Window (ns)
     - Cycles
   * - full (``+test=full``)
     - 644,347 to 690,498
     - 5,317
   * - idle (``+test=idle``)
     - 22,431 to 282,831
     - 30,000
   * - partial (``+test=partial``)
     - 267,120 to 353,654
     - 9,969

Method
------

- The timer's per-instance report of each workload and corner, from the
  power-ratio runs (activity from the dump, both levels' SPEF, a virtual
  clock), is grouped by ``scripts/power_breakdown.py`` (``make
  power-breakdown``). Activity is annotated on 99.66% of the chip level's
  driven nets and 99.92% of each engine's, parasitics on 100%, in every
  window and corner.
- Registers and clock gates keep their RTL names and give their unit.
  Cells that synthesis or the layout named themselves take the unit of the
  nearest named loads, or of the nearest named drivers. A clock tree cell
  belongs to the unit whose clock pins fill the tree behind its gate, or to
  the root tree where no gate stands between it and the clock port.
- Classes: clock network (tree cells, clock gates, clock multiplexers),
  registers (flip-flops and latches, with their clock pins' internal
  power), combinational, and leakage of all three. SRAMs and pads are kept
  apart and are not in the ratios.
- The same script reads every clock gate's ``GATE`` net and gated clock
  from the dumps, for each gate's enable duty and gated edges per cycle.
- Corners are ``typ_1p20V_25C`` (typ, 1.20 V) and ``slow_1p08V_125C`` (slow,
  1.08 V).

Totals by level
---------------

.. list-table:: Standard-cell power by level (mW), final netlists with SPEF
   :header-rows: 1

   * - Workload, corner
     - Chip level
     - Engine 0
     - Engine 1
     - Total
     - Of full load
   * - full, typ 1.20 V
     - 11.587
     - 9.239
     - 9.059
     - 29.885
     - 100%
   * - idle, typ 1.20 V
     - 2.572
     - 0.003
     - 0.003
     - 2.579
     - 8.6%
   * - partial, typ 1.20 V
     - 4.237
     - 8.593
     - 0.003
     - 12.833
     - 42.9%
   * - full, slow 1.08 V
     - 9.397
     - 7.459
     - 7.312
     - 24.168
     - 100%
   * - idle, slow 1.08 V
     - 2.055
     - 0.015
     - 0.015
     - 2.086
     - 8.6%
   * - partial, slow 1.08 V
     - 3.388
     - 6.937
     - 0.016
     - 10.340
     - 42.8%

SRAMs drew 0.546, 0.010 and 0.051 mW at the chip level (full, idle,
partial, typ) and 0.756, 0 and 0.687 mW in engine 0. Pads drew 0.190, 0.012
and 0.241 mW.

By unit and class
-----------------

The tables below are standard cells only, from the same runs. Engine 1
draws within 2% of engine 0 at full load (9.06 against 9.24 mW at typ), and
only leakage (0.003 mW typ, 0.015 mW slow) in the other two workloads. The
chip level's "engine clock branches" are the tree cells behind the two
engine root gates, which also clock the scan lockup latches at the
engines' chain ends.

.. list-table:: Chip level by unit, standard cells (mW)
   :header-rows: 1

   * - Unit
     - Idle typ
     - Partial typ
     - Full typ
     - Idle slow
     - Partial slow
     - Full slow
   * - chan
     - 0.134
     - 0.146
     - 5.177
     - 0.115
     - 0.125
     - 4.213
   * - clock root tree
     - 1.835
     - 1.901
     - 2.000
     - 1.446
     - 1.497
     - 1.575
   * - ring_ctl
     - 0.179
     - 0.445
     - 1.093
     - 0.144
     - 0.358
     - 0.900
   * - ring_read_mux
     - 0.014
     - 0.270
     - 0.690
     - 0.012
     - 0.223
     - 0.567
   * - lane_rx
     - 0.150
     - 0.151
     - 0.610
     - 0.123
     - 0.124
     - 0.514
   * - sched
     - 0.154
     - 0.483
     - 0.553
     - 0.122
     - 0.383
     - 0.439
   * - spi_slave, regs
     - 0.016
     - 0.484
     - 0.493
     - 0.015
     - 0.388
     - 0.396
   * - sync_det
     - 0.034
     - 0.037
     - 0.442
     - 0.032
     - 0.034
     - 0.366
   * - engine clock branches
     - 0.000
     - 0.124
     - 0.262
     - 0.000
     - 0.098
     - 0.208
   * - msg_fifo
     - 0.000
     - 0.075
     - 0.082
     - 0.001
     - 0.060
     - 0.066
   * - clk_rst
     - 0.055
     - 0.063
     - 0.069
     - 0.044
     - 0.050
     - 0.054
   * - unnamed logic
     - 0.000
     - 0.039
     - 0.056
     - 0.000
     - 0.032
     - 0.045
   * - scan
     - 0.000
     - 0.015
     - 0.038
     - 0.000
     - 0.012
     - 0.030
   * - mbist
     - 0.001
     - 0.002
     - 0.016
     - 0.003
     - 0.004
     - 0.016
   * - pads
     - 0.000
     - 0.000
     - 0.007
     - 0.000
     - 0.000
     - 0.006
   * - chip level
     - 2.572
     - 4.237
     - 11.587
     - 2.055
     - 3.388
     - 9.397

.. list-table:: Chip level by class (mW)
   :header-rows: 1

   * - Workload, corner
     - Root clock tree
     - Other clock network
     - Registers
     - Combinational
     - Leakage
     - Total
   * - idle, typ
     - 1.834
     - 0.189
     - 0.520
     - 0.020
     - 0.008
     - 2.572
   * - partial, typ
     - 1.901
     - 0.596
     - 1.394
     - 0.337
     - 0.008
     - 4.237
   * - full, typ
     - 2.000
     - 1.977
     - 5.556
     - 2.047
     - 0.008
     - 11.587
   * - idle, slow
     - 1.445
     - 0.140
     - 0.417
     - 0.016
     - 0.037
     - 2.055
   * - partial, slow
     - 1.497
     - 0.455
     - 1.131
     - 0.269
     - 0.037
     - 3.388
   * - full, slow
     - 1.575
     - 1.518
     - 4.653
     - 1.615
     - 0.037
     - 9.397

.. list-table:: Engine 0 by unit (mW), the decoding engine of the partial window
   :header-rows: 1

   * - Unit
     - Partial typ
     - Full typ
     - Partial slow
     - Full slow
   * - front (CORDICs)
     - 2.958
     - 3.298
     - 2.402
     - 2.677
   * - estimate
     - 1.626
     - 1.785
     - 1.315
     - 1.443
   * - branch metrics
     - 1.017
     - 1.178
     - 0.824
     - 0.953
   * - control
     - 0.766
     - 0.775
     - 0.619
     - 0.626
   * - clock root tree
     - 0.722
     - 0.723
     - 0.564
     - 0.564
   * - add-compare-select
     - 0.485
     - 0.568
     - 0.397
     - 0.465
   * - frame
     - 0.543
     - 0.452
     - 0.436
     - 0.363
   * - survivor, BIST
     - 0.351
     - 0.351
     - 0.280
     - 0.280
   * - traceback
     - 0.112
     - 0.096
     - 0.092
     - 0.079
   * - pass gates
     - 0.012
     - 0.013
     - 0.010
     - 0.010

.. list-table:: Engine 0 by class (mW)
   :header-rows: 1

   * - Workload, corner
     - Root clock tree
     - Other clock network
     - Registers
     - Combinational
     - Leakage
     - Total
   * - idle, typ
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.003
     - 0.003
   * - partial, typ
     - 0.722
     - 1.103
     - 4.988
     - 1.776
     - 0.003
     - 8.593
   * - full, typ
     - 0.722
     - 1.193
     - 5.348
     - 1.972
     - 0.003
     - 9.239
   * - idle, slow
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.015
     - 0.015
   * - partial, slow
     - 0.563
     - 0.848
     - 4.122
     - 1.388
     - 0.015
     - 6.937
   * - full, slow
     - 0.563
     - 0.917
     - 4.422
     - 1.542
     - 0.015
     - 7.459

.. list-table:: Clock gate enables, share of cycles the enable is high (final netlists)
   :header-rows: 1

   * - Gate
     - Idle
     - Partial
     - Full
   * - engine 0 root gate
     - 0.00%
     - 99.8%
     - 99.8%
   * - engine 1 root gate
     - 0.00%
     - 0.00%
     - 99.8%
   * - burst counters (``u_burst_gate``)
     - 0.00%
     - 99.8%
     - 100.0%
   * - register file (``u_regs_gate``)
     - 0.00%
     - 2.31%
     - 1.96%
   * - message FIFO (``u_fifo_gate``)
     - 0.00%
     - 2.93%
     - 3.71%
   * - scheduler queue (``u_queue_gate``)
     - 0.00%
     - 84.2%
     - 84.2%
   * - sample counters, 4
     - 0.07%
     - 0.06% to 0.07%
     - 4.51% to 4.53%
   * - read return, engine 0
     - 0.00%
     - 28.6%
     - 31.4%
   * - ring macro gates, 8
     - 0.01%
     - 0.01% to 4.78%
     - 6.23% to 9.54%
   * - ring read data gates, 8
     - 0.00%
     - 0.00% to 4.77%
     - 5.68% to 8.95%
   * - ring sample gates, 8
     - 0.02%
     - 0.01% to 0.02%
     - 1.13% to 1.15%
   * - sync detector work gates, 8
     - 0.07%
     - 0.06% to 0.08%
     - 4.51% to 4.59%
   * - channelizer work gates, 4
     - 0.93%
     - 0.95% to 1.06%
     - 54.4% to 54.5%
   * - lane read gates, 2
     - 0.13%
     - 0.13%
     - 9.05%
   * - engine 0 front pass
     - 0.00%
     - 59.1%
     - 66.0%
   * - engine 0 estimate pass
     - 0.00%
     - 43.4%
     - 47.7%
   * - engine 0 trellis pass
     - 0.00%
     - 18.3%
     - 21.2%
   * - engine 0 back pass
     - 0.00%
     - 38.1%
     - 30.9%
   * - engine 0 survivor memory
     - 0.00%
     - 74.5%
     - 77.1%

Where the power goes
--------------------

- **Root clock tree.** The core clock's ungated tree draws 1.83 mW (typ) in
  every workload, which is 71% of the chip level at idle and 45% in the
  partial window. Its 94 cells reach 100 clock gates and 97 registers spread
  over the die: ring_ctl 32 gates and 24 registers beside the eight rings,
  sched 34 and 19, sync_det 16 gates, chan 8 and 8, lane_rx 2 and 32 (the
  core side of the lane crossing), clk_rst 6 and 9, the read multiplexer 2
  and 2, the register file 3 registers. No gate of the design stops it.
  This run reports its share and leaves the tree's construction alone.
- **Gate enables at idle.** No gate stays open. Every core-clock gate is
  enabled on less than 1% of idle cycles (chan's work gates 0.93%, the
  largest). The lane entry gates read 12.5% because they run on the lane
  clock.
- **Macros.** A ring's macro gate opens on 0.007% of idle cycles, for the
  sample writes, and ``A_MEN`` follows the access enable. The survivor
  memory is enabled on 74% of the partial window, all of them accesses of
  the decoding engine. Nothing was found to fix.
- **Ring read path.** Rings that no engine reads stay still. Their read data
  gates are closed, and the multiplexer only routes the stream of an engine
  that holds a job. The six streams decoded in the partial window each read
  on 4.8% of its cycles, 28.6% in all, which is the engine's own demand.
- **Dispatch, FIFO and SPI.** The scheduler's queue flags are clocked on 84%
  of the partial and full windows, as long as any entry waits, so sched
  draws 0.48 mW there against 0.15 mW at idle. The register file's
  burst-cycle counters and their maximum are clocked for both engines
  whenever one decodes (0.24 mW of the register file's 0.48 mW in the
  partial window). The FIFO draws 0.075 mW.
- **Engine passes.** The decoding engine draws 8.59 mW in the partial window,
  93% of its full-load power, because it is busy for the whole window in
  both. The front (the two CORDICs) is the largest unit at 2.96 mW. Its
  pipeline registers load on every cycle of the front clock whether a sample
  is in flight or not, and the second CORDIC, which only the trellis pass
  uses, is clocked through the estimate pass (front gate 59% of the window,
  estimate 43%, trellis 18%).
- **Engine registers on the ungated clock.** 204 registers sit on the
  engine's own root clock: 135 of its control (job registers, time stamp,
  sample and memory data registers) and the 69 of the survivor memory's BIST
  sequencer, which does nothing while the engine decodes. They cost 0.66 and
  0.35 mW, and the engine's root tree another 0.72 mW.

Attempts
--------

Each attempt keeps the function. With all three in place, ``signoff run
signoff/aisrx.toml --only lock,design,bench`` passed (15 of 15 bench items)
and so did the engine's (12 of 12), and the three power workloads ran to
BENCH PASS on every synthesized netlist below, with the same windows.

The figures of this section come from synthesized netlists, not the
layout. Each level was
synthesized again (the chip level with the engine as a black box), the three
workloads were simulated on them, and the timer read the activity with wire
loads taken from the placed DEFs of the same build and a clock-pin slew of
0.15 ns. There is no clock tree, so the idle ratio of these runs (3 to 4%)
says little about the layout's. Activity is annotated on 100% of driven
nets in every run. The baseline was synthesized from the same commit with
the same settings. The engine has 16,408 standard cells in the baseline,
16,413 after attempt 1 and 16,313 after attempt 2. The chip level has
25,085 in the baseline and 24,078 after attempt 3.

1. **CORDIC stages gated by their valid bits** (``engine_cordic.sv``). Each
   of the six register stages of a CORDIC has a clock gate enabled by the
   valid bit of the stage before it, so the pipeline and its adders stop
   between samples, and the second CORDIC stops through the estimate pass.
   A stage that skips a load holds a stale vector whose valid bit is clear,
   so the outputs are unchanged whenever ``out_valid`` is set. The front drew
   3.12 mW of the engine's 9.04 mW at full load (synthesized) and 2.06 mW
   after it.
2. **Engine registers off the ungated clock** (``engine.sv``). The job
   registers and time stamp (61 registers) get a gate enabled on ``accept``
   or ``flag_found``, the odd-sample registers (32) one enabled by the sample
   valid, the memory data register (16) one enabled by ``mem_read_last``,
   and the BIST sequencer (69) one enabled from ``bist_start`` until its
   ``busy`` falls, and in reset. Control fell from 0.97 to 0.37 mW and BIST
   from 0.43 to 0.01 mW at full load. The engine's root clock now reaches 26
   registers and 9 gates where it reached 204 registers and 5 gates, which
   the layout's engine tree will show. The chip level's power fell with it,
   because its gate's clock net no longer drives those clock pins.
3. **Burst counters by engine** (``regs.sv``). Each engine's burst-cycle
   counter gets its own gate behind the burst gate, open while that engine
   counts, and the maximum one open only when it is replaced. The register
   file fell from 0.506 to 0.347 mW in the partial window. The rest of the
   chip level's change in this step is a different synthesis result of the
   same logic elsewhere (24,078 standard cells against 25,085).

.. list-table:: Synthesized netlists, standard-cell power (mW) and ratios
   :header-rows: 1

   * - Netlists
     - Full typ
     - Idle typ
     - Partial typ
     - Idle / full typ
     - Partial / full typ
     - Full slow
     - Idle slow
     - Partial slow
     - Idle / full slow
     - Partial / full slow
   * - baseline (commit 6b2ec93)
     - 27.647
     - 0.889
     - 10.920
     - 3.2%
     - 39.5%
     - 21.880
     - 0.747
     - 8.649
     - 3.4%
     - 39.5%
   * - attempt 1
     - 24.998
     - 0.889
     - 9.757
     - 3.6%
     - 39.0%
     - 19.903
     - 0.747
     - 7.791
     - 3.8%
     - 39.1%
   * - attempts 1 and 2
     - 22.625
     - 0.889
     - 8.567
     - 3.9%
     - 37.9%
     - 18.045
     - 0.747
     - 6.860
     - 4.1%
     - 38.0%
   * - attempts 1 to 3
     - 22.364
     - 0.886
     - 8.357
     - 4.0%
     - 37.4%
     - 17.833
     - 0.744
     - 6.689
     - 4.2%
     - 37.5%

Every row is the full, idle and partial windows above, annotation 100%.
By level at typ, the three attempts take each engine from 9.04 to 6.70 mW at
full load and the decoding engine from 8.43 to 6.23 mW in the partial
window, and the chip level from 9.66 to 9.10 mW (full) and 2.48 to 2.12 mW
(partial).

Applied to the layout's figures as differences by level, they would give
about 24.6 mW at full load, 2.58 mW idle and 10.3 mW partial at typ (10.5%
and 41.7%), and 20.1, 2.08 and 8.4 mW at slow (10.4% and 41.7%). This
leaves out the engine's smaller root tree, which only a new layout shows.

Layouts of the changed RTL
--------------------------

We then took both levels through the flow again with all three changes
(``make gds-engine gds-aisrx``, 2 and 5.5 minutes). The
router left no violation at either level. ``signoff run --only
slack,electrical`` passed at both levels, with setup slack +0.629 ns and
hold slack +0.133 ns in the engine, and +0.621 ns and +0.130 ns at the chip
level (timed with the engine's views, not flat). On the new final netlists
``make bist-gate`` passed (11 macros through BIST, 268 ``A_BIST_EN``
changes, which covers the engine's gated BIST sequencer) and so did ``make
scan-shift`` (8 chains, 4,892 cycles at 40 ns, no mismatch). The
equivalence checker proved both placed netlists equal to the changed RTL
(``make equivalence-engine equivalence-aisrx``). The same three workloads were
simulated on the final netlists (``make power-ratios`` with
``POWER_FINAL_DIR`` set to a new folder), all six runs ending in BENCH PASS
with the same windows.

.. list-table:: Standard-cell power of the new layouts (mW), SPEF on both levels
   :header-rows: 1

   * - Layouts
     - Full typ
     - Idle typ
     - Partial typ
     - Idle / full typ
     - Partial / full typ
     - Full slow
     - Idle slow
     - Partial slow
     - Idle / full slow
     - Partial / full slow
   * - this build's chip level and engine (baseline)
     - 29.885
     - 2.579
     - 12.833
     - 8.6%
     - 42.9%
     - 24.168
     - 2.086
     - 10.340
     - 8.6%
     - 42.8%
   * - this build's chip level, engine with attempts 1 and 2
     - 25.256
     - 2.579
     - 10.672
     - 10.2%
     - 42.3%
     - 20.472
     - 2.086
     - 8.616
     - 10.2%
     - 42.1%
   * - both levels with attempts 1 to 3
     - 25.649
     - 3.088
     - 11.025
     - 12.0%
     - 43.0%
     - 20.786
     - 2.482
     - 8.890
     - 11.9%
     - 42.8%

Activity is annotated on 99.66% of the chip level's driven nets in the
first two rows and 99.84% in the third, 99.92% of each engine's, and
parasitics on 100%.

- The routed engine draws 6.94 mW at full load and 6.44 mW in the partial
  window (typ), against 9.24 and 8.59 mW. In the partial window the front
  fell from 2.96 to 2.01 mW, control from 0.77 to 0.36 mW, the survivor
  memory's BIST from 0.35 to 0.01 mW, and the engine's root tree from 0.72
  to 0.33 mW. The partial ratio moved only from 42.9% to 42.3%, as the
  arithmetic below predicts.
- The chip level laid out again has a larger clock tree (556 buffers and
  1,535 inverters against 324 and 1,267), whose root draws 2.35 mW at idle
  against 1.83 mW. That tree is like the clean rebuild's of run checks-1
  (652 and 1,799), and the ratios of this layout, 12.0% and 43.0%, compare
  with that run's 12.3% and 45.3%. The register file's partial power fell
  from 0.48 to 0.29 mW.

Ratio arithmetic
----------------

With F the chip level at full load, E one engine at full load, I the idle
chip level and P the chip level in the partial window, and the decoding
engine drawing about E (8.59 against 9.15 mW at typ):

- idle ratio = I / (F + 2E)
- partial ratio = (P + E) / (F + 2E)

The partial ratio falls as E falls only while F > 2P, and with no engine at
all it would still be P / F, which is 36.6% at typ (4.237 / 11.587) and
36.1% at slow. So the chip level's partial power has to fall whatever the
engine does.

.. list-table:: What the limits need, from the layout figures
   :header-rows: 1

   * - Case
     - typ 1.20 V
     - slow 1.08 V
   * - Chip level at idle for 15%, engines as now
     - at most 4.48 mW (now 2.57)
     - at most 3.59 mW (now 2.06)
   * - Chip level in the partial window for 35%, engines as now
     - at most 1.86 mW (now 4.24)
     - at most 1.51 mW (now 3.39)
   * - Engine for 35%, with the chip level no higher in the partial window
       than at idle
     - at most 4.93 mW (now 9.15)
     - at most 4.06 mW (now 7.39)
   * - Chip level in the partial window for 35%, new layouts
     - at most 2.52 mW (now 4.57)
     - at most 2.03 mW (now 3.65)
   * - Chip level at idle for 15%, new layouts
     - at most 3.84 mW (now 3.08)
     - at most 3.09 mW (now 2.45)

The first three rows are this build's baseline layout and the last two the
new layouts. The root tree alone draws 1.91 mW of the chip level's partial
power in the baseline and 2.42 mW in the new layout (typ). Meeting 35%
therefore needs the root tree stopped for most of the partial window,
together with most of the scheduler's remaining clocking.

Gating near the root (run power-4)
----------------------------------

Run power-4 stops the chip level's clock tree ahead of whole groups of
units, so that the tree from the trunk to the units' own gates runs only
while the group has work. Every change keeps the cycle behaviour at the
ports, and together they take the partial ratio of the routed layout from
37.7% to 31.3% and the idle ratio from 10.6% to 4.0% (typ).

The testbench's full-load window now carries a burst on every stream, so
full load is measured again for every row below, and the baseline layout of
this record (the last one above, "both levels with attempts 1 to 3") was
simulated again with it. The idle and partial windows are those of run
power-3.

.. list-table:: Windows of run power-4
   :header-rows: 1

   * - Workload
     - Window (ns)
     - Cycles
   * - full (``+test=full``)
     - 225,971 to 271,124
     - 5,202
   * - idle (``+test=idle``)
     - 22,431 to 282,831
     - 30,000
   * - partial (``+test=partial``)
     - 267,120 to 353,654
     - 9,969

4. **Receive and dispatch root gates** (``clk_rst.sv``, ``rx_front.sv``,
   ``lane_rx.sv``, ``chan.sv``, ``sync_det.sv``, ``ring_ctl.sv``,
   ``ring_read_mux.sv``, ``sched.sv``). Two gates in ``clk_rst`` now stand
   between the core tree and the units' gates. The receive gate clocks the
   lanes' core side, the channelizers, the sync detectors, the rings' write
   side and the scheduler's counters, hit staging and ``pps`` latch. The
   dispatch gate clocks the rings' read side and macros, the read
   multiplexers and the scheduler's queue and job registers. Each unit
   gives a request that is the OR of its gates' enables and of the cycles in
   which a register directly behind the root gate can change, so no unit
   gate loses an edge. Of the 97 registers on the ungated clock, 60 moved
   behind the two gates (the rings' read flags, the lanes' output and event
   flags, the channelizers' ``live`` and ``bb_valid``, the scheduler's hit
   staging, engine state, launch and event flags, the read multiplexers'
   valid flags). The scheduler's ``pps_seen`` duplicated ``pps_last`` of
   ``clk_rst`` and was removed, and ``pps_rise`` takes its place. The scheduler's engine state is clocked only
   in the cycles in which it changes, because a decoding engine would
   otherwise hold the dispatch gate open.
5. **Queue flags and the scan** (``sched.sv``). The queue's gate was open
   on 84% of the partial window, whenever an entry waited. Its flags are now
   clocked only in a cycle in which one of them changes (an insert, a
   dispatch, a drop, or a scanned slot whose ready flag turns). The scan
   index still turns on every cycle with an entry, on a gate of its own at
   the root, so the scan reaches every slot on exactly the cycle it did
   before. The dispatch gate's share of the partial window fell from 91% to
   43%, which is the engine's ring reads and their return.
6. **Read side of each ring and the burst counters' upper bits**
   (``ring_ctl.sv``, ``regs.sv``). Each ring's macro gate, data gate and
   read flags now sit behind a gate of that ring, open only around its own
   accesses, so a read clocks one ring in place of eight. The upper twelve
   bits of each burst-cycle counter are clocked only when the low four
   carry or the counter is loaded. In the partial window the register file
   fell from 0.348 to 0.251 mW and the rings from 0.285 to 0.231 mW
   (synthesized, typ).

The ungated clock now reaches 36 registers and 9 gates, against 97 and 100.
The 36 are the synchronizers (24 on the lanes' core side, 2 each for
``rst_n``, ``pps`` and the SPI request), which must sample every cycle, and
six flops beside them (``pps_last``, the SPI request's last toggle and the
four registered lane and engine reset bits). The core tree reaches those
synchronizers anyway, so a gate for the six would cost about what it saves.

The chip bench was run with port probes on the RTL before and after each
attempt, in all nine of its tests (``full``, ``idle``, ``partial``,
``impair``, ``spi``, ``bist``, ``resets``, ``limits``, ``review``). The
engines' job ports (valid, stream, start, time stamp), their ring and
message ports, the hit pulses, ``irq``, ``spi_miso`` and the four ``pps``
counts were recorded on every ``clk`` edge, and the records of all three
attempts equal the baseline's in every test. No stamp, record or dispatch
moves.

Synthesized netlists
~~~~~~~~~~~~~~~~~~~~

As in run power-3, each attempt was synthesized at the chip level (the
engine netlist is that of attempts 1 and 2), the three workloads were
simulated on it, and the timer read the activity with the same placed wire
loads and a clock-pin slew of 0.15 ns. There is no clock tree, so these
rows show only the clock pins and gates, not the tree that attempt 4
stops. Activity is annotated on 100% of driven nets in every run.

.. list-table:: Synthesized netlists, standard-cell power (mW) and ratios, run power-4
   :header-rows: 1

   * - Netlists
     - Chip cells
     - Full typ
     - Idle typ
     - Partial typ
     - Idle / full typ
     - Partial / full typ
     - Idle / full slow
     - Partial / full slow
   * - baseline (commit 9ad3512)
     - 24,162
     - 26.264
     - 0.886
     - 8.357
     - 3.4%
     - 31.8%
     - 3.6%
     - 32.0%
   * - attempt 4
     - 24,034
     - 26.480
     - 0.374
     - 8.193
     - 1.4%
     - 30.9%
     - 1.6%
     - 31.2%
   * - attempts 4 and 5
     - 24,089
     - 26.007
     - 0.376
     - 7.762
     - 1.4%
     - 29.8%
     - 1.7%
     - 30.1%
   * - attempts 4 to 6
     - 24,671
     - 25.818
     - 0.376
     - 7.603
     - 1.5%
     - 29.5%
     - 1.7%
     - 29.7%

The chip level's own partial power fell from 2.120 to 1.958, 1.525 and
1.368 mW (typ), and its idle power from 0.880 to 0.368 mW. At full load the
chip level draws 14.27 mW in the corrected window against 9.10 mW in the old
one, which alone lowers the baseline's partial ratio from 37.4% to 31.8%.

Layout
~~~~~~

The chip level with attempts 4 to 6 was taken through the flow again
(``make gds-aisrx`` with 3 threads, about 5 minutes) against the engine
layout of run power-3, whose RTL is unchanged. The tree hook that the
flow's settings name (``flow/common/clock_tree.tcl``) is not in the
repository at this commit, so the flow could not build the committed clock
structure. Both builds below used the flow's own tree step with the
settings of run power-3 (``CTS_CLUSTER_SIZE = 8``, ``CTS_BUF_DISTANCE =
100``, no hook), given on the command line, which is how the baseline
layout was built. The router reported no violation in either.

The first build, with the committed ``SETUP_SLACK_MARGIN = 0``, missed
setup at the sign-off check on one path in modes ``func`` and ``bist`` at
the slow corner:

.. code-block:: text

   setup/func/slow_1p08V_125C -0.14897 ns (at least 0),
   u_core.g_engine[0].u_engine/ring_addr[3] to
   u_core.u_rx_front.g_stream[0].u_ring.u_ring.g_512x64.u_macro/A_ADDR[3];
   1 of 12540 endpoints miss

The engine's address leaves its pin 3.51 ns after its clock and crosses the
die to ring 0 through ``sg13g2_inv_1`` and ``sg13g2_buf_1`` stages that
drive up to 200 fF with 0.6 to 1.0 ns slews. The flow's own timer saw +0.18
ns on it, so the ECO left it alone. The logic of that path is unchanged, and
the macro's clock now arrives 0.45 ns later than the engine's (three gates
deep), which helps it. The second build, with ``SETUP_SLACK_MARGIN = 0.15``
on the command line, passed ``signoff run --only slack,electrical`` with
setup slack +0.200 ns and hold slack +0.139 ns. Its figures stand for run
power-4.

.. list-table:: Routed layouts, standard-cell power (mW), SPEF on both levels, run power-4
   :header-rows: 1

   * - Layouts
     - Full typ
     - Idle typ
     - Partial typ
     - Idle / full typ
     - Partial / full typ
     - Full slow
     - Idle slow
     - Partial slow
     - Idle / full slow
     - Partial / full slow
   * - baseline (run power-3's layouts)
     - 29.265
     - 3.088
     - 11.025
     - 10.6%
     - 37.7%
     - 23.767
     - 2.482
     - 8.890
     - 10.4%
     - 37.4%
   * - attempts 4 to 6, first build (setup missed)
     - 29.166
     - 1.262
     - 9.186
     - 4.3%
     - 31.5%
     - 23.700
     - 1.054
     - 7.451
     - 4.4%
     - 31.4%
   * - attempts 4 to 6, second build
     - 29.164
     - 1.177
     - 9.133
     - 4.0%
     - 31.3%
     - 23.698
     - 0.987
     - 7.410
     - 4.2%
     - 31.3%

All rows are the windows above, typ at 1.20 V and slow at 1.08 V. Activity
is annotated on 99.84%, 99.11% and 99.39% of the chip level's driven nets
(rows in order), on 99.92% of each engine's, and parasitics on 100%. ``make
power-ratios`` prints POWER RATIOS PASS for both new builds and FAIL
(partial) for the baseline. By level at typ, the second build's chip level
draws 16.71 mW at full load (16.81 before), 1.17 mW at idle (3.08) and 2.68
mW in the partial window (4.57), and the decoding engine 6.45 mW.

.. list-table:: Chip level by unit (mW), standard cells, baseline and second build
   :header-rows: 1

   * - Unit
     - Idle typ, before
     - Idle typ, after
     - Partial typ, before
     - Partial typ, after
   * - clock root tree
     - 2.345
     - 0.809
     - 2.420
     - 0.860
   * - sched
     - 0.154
     - 0.080
     - 0.465
     - 0.453
   * - ring_ctl
     - 0.180
     - 0.008
     - 0.448
     - 0.303
   * - ring_read_mux
     - 0.014
     - 0.000
     - 0.279
     - 0.282
   * - spi_slave, regs
     - 0.016
     - 0.016
     - 0.293
     - 0.224
   * - engine clock branches
     - 0.000
     - 0.000
     - 0.144
     - 0.137
   * - lane_rx
     - 0.150
     - 0.109
     - 0.152
     - 0.109
   * - chan
     - 0.131
     - 0.079
     - 0.142
     - 0.099
   * - clk_rst
     - 0.056
     - 0.060
     - 0.063
     - 0.080
   * - msg_fifo
     - 0.000
     - 0.000
     - 0.079
     - 0.077
   * - other
     - 0.035
     - 0.009
     - 0.084
     - 0.055
   * - chip level
     - 3.081
     - 1.170
     - 4.569
     - 2.679

The breakdown script gives a gate's tree to the unit with the most clock
pins directly behind it, which is the scheduler for both new root gates, so
the "sched" row holds the receive and dispatch trees. Read by tree root in
the second build at typ:

- The core tree from the pad has 105 cells and draws 0.81 mW in every
  window. It reaches the 9 root gates, the 36 ungated registers and the
  test clock inputs of the lane and SPI clock multiplexers.
- The receive tree has 186 cells and draws 0.074 mW at idle, 0.073 mW in
  the partial window and 1.73 mW at full load. Its gate is open on 4.3% of
  the idle and 4.2% of the partial cycles.
- The dispatch tree has 69 cells and draws 0.215 mW in the partial window
  and nothing at idle. Its gate is open on 43% of the partial cycles and
  47% of the full-load cycles. The queue gate is open on 0.1% of the
  partial cycles (84% before) and the scan gate on 84%.
- Engine 0's branch draws 0.137 mW in the partial window.

The second build has 2,181 clock tree cells (481 buffers, 1,700 inverters)
against 2,091 (556, 1,535) in the baseline layout.

Checks of run power-4
~~~~~~~~~~~~~~~~~~~~~

- ``signoff run signoff/aisrx.toml --only lock,design,bench`` passed (15 of
  15 bench items) after each attempt and at the end, and so did the
  engine's (12 of 12).
- ``--only crossings`` on the new layout passed 20 of 20 items. Against the
  baseline layout, the crossings list differs only in the enables of the new
  gates, which the pad's reset reaches through the test-mode reset
  multiplexer like every other root gate's, and in the removed
  ``pps_seen``. The two root gates were added to that entry of the
  crossings file. Without them the check fails with two unlisted
  crossings in modes ``func`` and ``bist``. The second build passed the same
  20 items.
- The equivalence checker proved the placed netlists of both builds equal
  to the changed RTL (``make equivalence-aisrx``, EQUIVALENT).
- The unit benches of the scheduler, the ring, the lane and the receive
  path now clock the unit through gates enabled by its own requests, so a
  request that misses a cycle shows there, and the chip bench's
  receive-path stub has the new ports. ``sched_tb``, ``ring_ctl_tb``,
  ``frontend_tb``, the chip bench with
  the receive-path stub (``aisrx_chip_tb``) and ``rx_front_case_tb`` on
  seven cases gave the same output as on the baseline RTL and benches.
  ``lane_rx_tb`` (400 errors), ``rx_front_tb`` (no job) and
  ``rx_front_case_tb`` on case ``lengths`` (1 error) fail, and failed in
  the same way on the baseline. No make target runs these benches.
- ``signoff run signoff/aisrx.toml --only gatesim`` ran the nine bench
  tests on the synthesized and the second build's final netlists from four
  power-up states each, and all 18 items passed. The check then failed only
  because the pending row of the chip's gate-level runs had nothing left
  under it.
- ``make scan-shift`` passed on the second build's final netlists (8
  chains, 4,892 cycles at 40 ns, no mismatch), and so did ``make bist-gate``
  (11 macros through BIST, 268 ``A_BIST_EN`` changes).
- ``signoff run signoff/engine.toml --only slack,electrical`` passed on the
  engine layout (setup +0.629 ns, hold +0.133 ns), and the chip level's
  second build passed as above.

What was not done or not checked
--------------------------------

- Run power-3's new layouts were not signed off beyond the checks named
  above. The sign-off's register check, coverage, mutants, DRC, LVS, IR drop and flat
  timing across the two levels were not run on them.
- Run power-3 left the receive-path root gate, the queue scan and the
  full-load stimulus alone. Run power-4 made the first two (attempts 4 and
  5), keeping the scan's timing, and measured with the corrected stimulus.
- Run power-4's layout was built with the flow's own tree step, not with the
  committed clock structure, whose tree hook is missing from the
  repository. The power figures, the tree counts and the check of the
  specification's clock targets (``make clock-skew``) must be taken again
  on a layout with that structure, which must also show a tree built behind
  each new gate.
- Run power-4's layout was checked for slack, electrical rules, crossings,
  equivalence, gate-level bench, scan shift and BIST only. Coverage,
  mutants, DRC, LVS, IR drop, flat timing and the clock targets were not run
  on it.
- The second build's setup margin (0.15 ns) was given on the command line.
  The flow's settings still hold 0, under which the first build missed
  setup by 0.149 ns on the engine's ring address.
- The chip level's core tree still draws 0.81 mW in every window. Besides
  the root gates it reaches the lanes' synchronizers and the test clock
  inputs of the lane and SPI clock multiplexers, which stand at the west,
  north and east pads. A gate on the test clock, enabled by ``test_mode``,
  would stop the branches to the multiplexers in mode ``func``. It was not
  tried.
- Every workload was simulated without cell delays, so no glitch power is
  counted, which can only lower each figure ("The Power Analysis Flow, from
  Activity Capture to Silicon Correlation", section 2.4).
