Sign-off of release 1.5
=======================

Run rel-6 laid out both levels in a build folder begun empty at commit
01b8953. The engine's sign-off passed (30 checks). The chip's failed one
check in all four modes at slow::

    FAIL  electrical   33 of 37 items passed, 2131 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer12349/X 303 fF (at most 300)

The net was built by the flow's timing repair, whose own extraction read it
within the limit, and the ECO on the routed database repaired only setup and
hold. The ECO now also repairs capacitance, with a margin of 5% of each
limit at the chip level (``ECO_CAP_MARGIN``), so that the sign-off's
extraction has room. The engine's ECO is unchanged, and the engine's DEF and
GDS came out byte for byte the same when both levels were laid out again at
c365eb9.

The chip's sign-off on the new layout (``signoff run signoff/aisrx.toml -j 4
--record``) then passed 32 checks, electrical 37 of 37 among them::

    PASS  electrical   37 of 37 items passed, 1622 s
    PASS  slack        84 of 84 items passed, 1624 s
    SIGNOFF PASS aisrx: 32 passed; not applicable: frozen, record

with setup slack +0.354 ns, hold slack +0.101 ns, 36.294 mW and 1,614
cycles per burst in the full-load run (``runs/signoff.csv``). The engine's
figures, from its own run on the same layout, are setup +0.337 ns, hold
+0.098 ns and 9.457 mW.

