Whole sign-off, main-2
======================

The second whole sign-off ran on the same layout as main-1 with the configuration fixes (commit ``5567656``), and with
``--record``, which wrote ``runs/signoff.csv``. It ended::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS hazel_cls: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same layout: all 16 scan chains (413 to 418 flops) trace and shift, no control
output is unknown after both resets in the synthesized and final netlists, the SLVT share is 17.65%, and no file names
the withdrawn shape.

.. list-table::
   :header-rows: 1

   * - Figure
     - main-2
   * - Setup slack, func, SS / TT / FF
     - +0.089 / +0.165 / +0.197 ns
   * - Hold slack, func, SS / TT / FF
     - +0.030 / +0.019 / +0.012 ns
   * - Setup slack, shift, SS
     - +0.558 ns
   * - Clock skew, port-register skew, clock slew at TT
     - 55 ps, 39 ps, 27.5 ps
   * - Static IR drop
     - 0.84% (5.9 mV)
   * - Power at the workload
     - 72.7 mW, of which 59.7 mW in macros
   * - Placed cells, cell area
     - 35,908, 5,089 um2
   * - Utilization
     - 54.5%
   * - Mutants caught, all and control
     - 90%, 100%
   * - Lines and branches covered
     - 100%, 98.7%
   * - DRC markers beyond stock, router markers
     - 0, 0

What this run leaves out, as the command reports it: DRC ran on 116 of the die's 580 windows; the macros have no
layout in the kit and are black boxes in DRC and LVS; the kit has no antenna rules; the grid is fed over all of its M9
pins, since the chip's bump positions are not known, so the drop is the block's own share only. Every timing and power
figure rests on the macros' typical-only view with a 10% derate.
