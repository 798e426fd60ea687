Closure pass: integration builds int-1 to int-4
===============================================

The closure work (clock structure, fill, reset, gating, exceptions, the
engine's blockage) was merged step by step and laid out four times, each
build from scratch in a checkout of its commit (``make gds-engine gds-aisrx
finish-gds``). Each build's failures fixed the next. Run int-4 is the layout
of record for this pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it added
     - What failed, and the fix that followed
   * - int-1
     - 2b7ed57
     - reset fix, power-3 gates, exceptions, engine blockage, clock-1
       structure, new fill
     - Engine ``rtl``: the CORDIC stage array, written from six gated
       clocks, read as a memory that the RTL reader cannot map (56445ac).
       Chip ``exceptions``: the reset-tree exception matched no path once
       the reset multiplexers stood behind their wrapper (4e0b084). Chip
       ``mutants`` 24 of 30. Setup +0.040 ns, hold +0.107 ns, gatesim 18 of
       18.
   * - int-2
     - 98b5eab
     - clock-6 tree sizes and hold padding
     - Engine passes all but ``record``; ``make clock-skew`` finds engine
       skew 0.755 ns against 0.15: nested gates (run clock-7, 9bbddce).
   * - int-3
     - 284ff1f
     - root gates of power-4
     - ``make clock-skew``: chip insertion 4.29 ns and skew 1.73 ns, the
       same nesting at the new root gates (9bbddce).
   * - int-4
     - 9bbddce
     - gated trees built inside out
     - See below.

Run int-4
---------

The engine gives SIGNOFF PASS (30 checks, run by hand as ``make signoff``
runs it, with ``--record``): setup +0.710 ns, hold +0.103 ns, power
10.02 mW, IR and DRC pass. The chip's sign-off ran every check but DRC,
whose whole deck takes about two and a half hours::

    SIGNOFF FAIL aisrx (not signed off): 27 passed; failed: mutants, electrical;
    open: antenna; not applicable: frozen, rebuilt, record; not run: drc

- Slack 84 of 84 in every mode and corner: setup +0.225 ns, hold +0.059 ns.
  Excepted endpoints fell from 13,188 (run chip-3) to 1,056, with 21
  exceptions.
- LVS 26 of 26, IR 0.27% on VDD and 0.16% on VSS at full load (limit 1.2%),
  power 36.88 mW over the busiest 1,000 cycles, gatesim 18 of 18, crossings
  19 of 19, levels, faults 3 of 3.
- ``electrical``: at every mode and corner, lane 0's test clock multiplexer
  drove nine loads against the fanout limit of 8: its eight FIFO entry
  gates, which the tree builder hung straight on the net, and the tree's
  first buffer. The clock tree hook now moves such gates behind a buffer of
  their own (86bacef); run int-5, the same commit with that change, passes
  electrical (37 of 37) and slack (84 of 84, setup +0.189 ns, hold
  +0.057 ns).
- ``mutants``: 24 of 30 on this commit; the testbench's macro clock monitor
  of run tests-4 catches one more (25 of 30, bar 26).
- ``antenna`` reads OPEN only because the pending row of that time covered
  the whole check. It found two nets over the ratio at the engines' input
  pins: ``net4561`` on Metal4 at engine 0's ``bist_start`` (293.29 against
  200) and ``g_job[1].stamp[4]`` on Metal4 at engine 1's
  ``job_timestamp[4]`` (216.25). Run int-5 has the second alone (233.30).
  The pending row now names these nets, and the output pads' blind spot has
  a row of its own that does not cover the check.

The checkout of this run moved to commit 6cb4bd0, whose changes are the
testbench's SRAM models and monitors, while the chip's run was in its last
checks (gatesim, mutants, faults), so those three may have read either
bench. Both benches pass the gate-level runs (run tests-4).

``make ir-sum`` on the two runs, at 1.25 times the busiest window's power:
VDD 0.334% at the chip level's worst point and 0.302% at engine 0 with its
own drop added, VSS 0.206% and 0.146% (limit 2% per rail). IR SUM PASS.

.. list-table:: Own scripts on run int-4
   :header-rows: 1

   * - Script
     - Result
   * - ``make floorplan-check``
     - PASS, 55.8% (chip cells 530,897 um2, engines 2 x 261,243 um2, SRAMs
       1,306,562 um2, core 4,228,452 um2)
   * - ``make pad-list-check``
     - PASS, 73 pads, 6 VDD, 6 VSS, 3 IOVDD, 4 IOVSS
   * - ``make scan-shift``
     - PASS, 8 chains shifted 4,892 cycles at 40 ns
   * - ``make bist-gate``
     - PASS, 11 macros through BIST, 268 ``A_BIST_EN`` changes
   * - ``make xcheck-final``
     - PASS, ``spi_miso``, ``irq`` and ``scan_out`` known for 200 cycles
       after reset
   * - ``make flat-timing``
     - PASS, setup +0.308 ns, hold +0.055 ns (func, slow and fast)
   * - ``make clock-skew``
     - FAIL at slow in every mode on one target: chip insertion 3.255 ns
       against 3.2 ns. Chip skew 0.594 ns (0.60), 1,564 clock cells
       (1,700), depth 21 (22), engine skew 0.122 ns (0.15), engine
       insertion 1.39 ns (1.4), SRAM pins 0.552 ns early and 0.315 ns late
   * - ``make fill-check``
     - PASS, no fill-rule marker; density per layer within the kit's range
       on the chip (Metal2 39.2%, lowest 800 um window 27.6%)
   * - ``make antenna-check``
     - PASS, no marker on either level's GDS with the stricter deck
   * - ``make ir-sum``
     - PASS, VDD 0.334% and VSS 0.206% at 1.25 times full load
   * - ``make power-ratios``
     - PASS, idle 3.4% and partial 31.9% of full load at typ 1.20 V
       (28.20 mW full), 3.6% and 31.8% at slow 1.08 V, activity on 99.31%
       of driven nets

.. list-table:: Standard-cell power of run int-4, typ 1.20 V, SPEF on both levels (mW)
   :header-rows: 1

   * - Workload, window (ns)
     - Chip level
     - Engine 0
     - Engine 1
     - Total
     - Of full load
   * - full, 225,971 to 271,124
     - 15.912
     - 6.111
     - 6.177
     - 28.199
     - 100%
   * - idle, 22,431 to 282,831
     - 0.957
     - 0.003
     - 0.003
     - 0.964
     - 3.4%
   * - partial, 267,120 to 353,654
     - 2.623
     - 6.359
     - 0.003
     - 8.985
     - 31.9%

The chip level's clock tree draws 0.688 mW at idle (typ), against the
specification's target of 1.8 mW, and 4.659 mW at full load.

The chip's insertion delay rose from 3.03 ns (run int-2) to 3.26 ns with the
root gates of run power-4, which put a gate and its tree between the core
tree and the units' gates of the receive and dispatch paths. The target of
3.2 ns was stated for the structure without them. It stays as stated, and
the miss is listed.

Size by kind
------------

Cells of the chip level's final layout of run int-4, by the name or cell
that the flow gives them (fill, taps, pads and macros left out):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - netlist cells from synthesis, after resizing and buffer removal
     - 23,384
   * - setup and design repair buffers
     - 6,624
   * - hold buffers
     - 2,104
   * - tie cells, mostly for the reset pins of flops without reset
     - 1,919
   * - clock tree
     - 1,536
   * - antenna diodes
     - 48
   * - scan lockup latches and output drivers
     - 12
   * - total
     - 35,627

Synthesis gave 24,459 cells with pads and macros (24,374 standard cells),
so the layout adds about 11,250. The capture-mode hold padding that made
most of the growth in run chip-3 is gone (ECO hold buffers of run clock-6:
99 in capture, 1 in shift). Repair buffers on the long nets of a 2 mm core
are now the largest share.

Power records
-------------

``make power-reports RUN=int-4`` wrote ``runs/power_full.rst``,
``runs/power_idle.rst``, ``runs/power_partial.rst`` and the drop map
``runs/power_full_ir.png`` from the int-4 layouts, the final-netlist power
runs, the breakdown, both sign-off runs and the summed IR. They name commit
6cb4bd0-dirty: the checkout had moved on to the testbench's SRAM models and
monitors, with the int-4 layouts of 9bbddce in place, when the power runs
were made again for the breakdown. Their ratios equal those above.

Run int-5
---------

Run int-5 is commit 86bacef, laid out in another checkout with the same
synthesized netlists. The engine gives SIGNOFF PASS again (30 checks). The
chip's run without DRC::

    SIGNOFF FAIL aisrx (not signed off): 27 passed; failed: lvs; open: mutants,
    antenna; not applicable: frozen, rebuilt, record; not run: drc

Slack passes 84 of 84 (setup +0.189 ns, hold +0.057 ns) and electrical 37
of 37, so the fanout miss of int-4 is gone. Mutants are 25 of 30 with the
testbench of run tests-4, ``antenna`` finds the one net named above, and
LVS could not run, because ``make finish-gds`` had not been run on that
layout (no ``aisrx.gds``).

Runs int-6 and int-7
--------------------

Run int-6 is commit b52f7d7, both levels built again in the main checkout.
It adds an ``sg13g2_antennanp`` diode beside each connected input pin of
each engine before global routing (270 diodes). A first try also put one
beside every gate that an engine output drives, 3,367 in all, and a second
took the SRAMs' inputs too; both were dropped before routing, since the
nets that the engines drive showed no marker in the stricter deck and the
SRAMs' abstracts carry their own antenna areas. The chip's sign-off (all but
mutants, which were stopped once the testbench of run tests-5 was ready)::

    PASS  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row aisrx:antenna: remove the row
    PASS  slack        84 of 84 items passed
    PASS  electrical   37 of 37 items passed
    PASS  gatesim      18 of 18 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/metal1_pin_Offgrid: 512 of '3.1 metal1_pin_Offgrid ...'
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: not counted: 843 markers inside black boxes, where a bond pad meets its I/O cell
    ERROR lvs          26 of 27 items passed
            error inside/engine: nothing shows that this macro is clean

The 512 grid markers are the Metal1 pin shapes of the kit's 256x16 SRAM
inside each engine, 256 an engine at the macro's pin row, which the kit's
own layout draws off the 5 nm grid. They were counted because that build
folder held no sign-off run of the same engine GDS, so the chip's run
checked inside the engine. With the engine's own run beside it, as ``make
signoff`` leaves it, the chip's run takes the engine as a black box that
passed on its own, where the SRAM is the kit's black box. The DRC run on the
int-4 GDS in that way (``--only drc``, 21 minutes with the extra rules left
out) passed every rule; its only failure was the pending row
``aisrx:drc``, under which nothing failed, and which is removed. LVS needs
the same engine run, and failed here for want of it.

Run int-7 is commit 92f2072, with the clock structure of run clock-8 (the
engine gates on the trunk's end, the core tree from a buffer of its own).
Its first build, without buffers at the engine outputs, missed setup at one
end in modes func and bist::

    fail setup/func/slow_1p08V_125C: -0.31963 ns (at least 0), u_core.g_engine[1].u_engine/job_busy
         to u_core.u_clk_rst.u_dispatch_gate.u_cell/GATE; 1 of 12529 endpoints miss

The engine's ``job_busy`` drove 188 fF of wire, so the view gave 3.49 ns from
clk to the pin, and an ``a22oi_1`` on the way drove another 149 fF. The
flow's own timing read -0.105 ns on that end after global routing and
-0.066 ns before the ECO, and neither repair mended it. A buffer beside each
engine output (102 in all) now drives the chip's loads, and the sign-off's
slack (84 of 84), electrical (37 of 37) and antenna checks pass.

Runs int-8 and int-9
--------------------

Run int-8 is commit 859281d, the clock structure of int-6 with the engine
pins' diodes and output buffers. The flat timing then met every end but
one, and the sign-off's slack missed the same end in modes ``func`` and
``bist``::

    fail setup/func/slow_1p08V_125C: -0.042658 ns (at least 0), scan_in[7] to
         u_core.u_rx_front.u_read_mux.ring_valid[1]$_DFF_PN0_/SCD; 1 of 12529 endpoints miss

Hold repair for the test modes, where ``scan_in`` may change at the clock
edge, put seven delay cells on that input, and the first of them drove 165
fF. The ECO read +0.010 ns there with nominal wire capacitance, the
sign-off -0.043 ns with 1.12 times that. The chip's last setup repair now
keeps 0.15 ns of margin (``ECO_SETUP_MARGIN``), and resized that cell.

Run int-9 is commit 8020a01:

.. list-table::
   :header-rows: 1

   * - Check
     - int-8
     - int-9
   * - sign-off slack
     - 82 of 84 (-0.043 ns)
     - 84 of 84
   * - sign-off electrical, antenna
     - pass
     - pass
   * - ``make flat-timing``, worst setup / hold
     - -0.019 / +0.046 ns
     - +0.112 / +0.046 ns
   * - ``make clock-skew``, chip insertion at slow
     - 3.370 ns
     - 3.370 ns (target 3.2)

Not run
-------

- The kit's extra DRC rules on the chip. The whole deck was started on
  int-1, and its main, front-end, well and density rules had finished, but
  its extra rules, which hold the fill spacing, had not ended after about
  three hours and were stopped. From run int-6 on the chip's configuration
  leaves them out, as a release run does above 10,000 cells; the fill rules
  and density run on every layout (``make fill-check`` and the sign-off's
  density rules).
- The whole sign-off on int-7, int-8 and int-9, which ran only slack,
  electrical, antenna and the own timing scripts. Run rel-1 is the whole
  sign-off of the int-9 layout, rebuilt from a clean clone (``doc/release.rst``).
