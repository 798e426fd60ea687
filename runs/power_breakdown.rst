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

What was not done or not checked
--------------------------------

- The new layouts were not signed off beyond the checks named above. The
  sign-off's register check, coverage, mutants, DRC, LVS, IR drop and flat
  timing across the two levels were not run on them.
- A receive-path gate at the root, enabled by the OR of the gates below it
  and of the needs of the 97 ungated registers, would stop most of the root
  tree at idle and for much of the partial window. It touches clk_rst,
  rx_front, ring_ctl and sched, and was not attempted.
- The scheduler's queue scan could run only for one round of 16 cycles after
  a ring word is written. That moves dispatch by up to 15 cycles, which
  needs a proof that no stamp or record changes, and was not attempted.
- The full-load stimulus was not changed, so the full-load figures and the
  ratios may move when the window carries whole bursts.
- Every workload was simulated without cell delays, so no glitch power is
  counted, which can only lower each figure ("The Power Analysis Flow, from
  Activity Capture to Silicon Correlation", section 2.4).
