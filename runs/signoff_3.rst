Sign-off from a clean checkout, main-3
======================================

``make signoff`` ran in a fresh clone of commit ``63dbed6`` with an empty build folder: memory release, synthesis, the
whole layout to GDS, the sign-off command and the project's own checks, at 8 threads. It rebuilt the layout of main-2
exactly (every recorded figure equal), and the ``record`` check compared them with ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 142 s
    PASS  crossings    6 of 6 items passed, 186 s
    PASS  mutants      2 of 2 items passed, 876 s
    PASS  drc          3 of 3 items passed, 897 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hazel_cls: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    withdrawn: PASS, no reference to the 2048x39 shape
    scan_shift: PASS: 16 chains shift their patterns
    xprop: PASS: control outputs known in 135 core and 67 fabric cycles
    report_targets: PASS: final

Not applicable, as the command reports: ``frozen`` (no ECO freezes a start), ``antenna`` (the kit has no antenna
rules), ``rebuilt`` (no committed view is compared), ``levels`` (the block is flat) and ``faults`` (no project fault is
listed). The figures are those of ``signoff_2.rst``.

main-4
------

The same command on a clean checkout of ``f395b8a``, which adds four planted faults to the configuration and the exact
clear-error case to the bench, rebuilt the same layout and ended::

    PASS  faults       4 of 4 items passed, 74 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hazel_cls: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed again. The faults are a fabric reset that replays the held command, a core reset that keeps the
fabric's request, BUSY that falls before the readback is copied (each caught by the bench) and a release that derives
the withdrawn shape (caught by the withdrawn-shape check).
