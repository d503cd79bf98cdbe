Withdrawn memory shape
======================

The 2048x39 memory shape is withdrawn, and no release or netlist of the block may refer to it.
``scripts/check_withdrawn.sh`` searches every file and folder that it is given for the text ``2048x39``, and fails on a
match or on an input that does not exist. CI runs it on its bad input first, which must fail, and then as ``make
check-withdrawn`` after ``make place``, on the memory release and every netlist in the build. Sign-off also plants a
release that derives the shape and expects the check to fail on it.

Every run below was made at commit ``7d76ab8``.

Release and netlists
--------------------

After ``make release`` and ``make place`` (THREADS=4) the build held the netlist of synthesis and those of the
floorplan, the grid and placement, and the check found nothing::

    $ make check-withdrawn
    scripts/check_withdrawn.sh build/release build/synth/hazel_cls.v build/pnr/1_floorplan.v build/pnr/2_pdn.v build/pnr/3_place.v
    withdrawn: searching build/release
    withdrawn: searching build/synth/hazel_cls.v
    withdrawn: searching build/pnr/1_floorplan.v
    withdrawn: searching build/pnr/2_pdn.v
    withdrawn: searching build/pnr/3_place.v
    withdrawn: PASS, no reference to the 2048x39 shape

The same script on the release and all ten netlists of run main-4, from synthesis to the final routed netlist, also
found nothing::

    withdrawn: searching release
    withdrawn: searching synth/hazel_cls.v
    withdrawn: searching pnr/1_floorplan.v
    withdrawn: searching pnr/2_pdn.v
    withdrawn: searching pnr/3_place.v
    withdrawn: searching pnr/4_cts.v
    withdrawn: searching pnr/5_global_route.v
    withdrawn: searching pnr/5_route.v
    withdrawn: searching pnr/6_eco.v
    withdrawn: searching pnr/final.v
    withdrawn: PASS, no reference to the 2048x39 shape

Bad input
---------

``tests/cases/withdrawn_shape.v`` instantiates ``fakeram7_2048x39``. CI's step ``withdrawn_bad_input`` passes only when
the check fails on it, and it did (exit 1)::

    $ scripts/check_withdrawn.sh tests/cases/withdrawn_shape.v
    withdrawn: searching tests/cases/withdrawn_shape.v
    withdrawn: the 2048x39 shape appears in:
      tests/cases/withdrawn_shape.v
    withdrawn: FAIL

Planted sign-off fault
----------------------

The fault ``withdrawn_in_release`` adds ``fakeram7_2048x39`` to the shapes that ``scripts/release_memories.tcl``
derives, rebuilds the release in a copy of the project and runs the check on it. Sign-off requires the line
``withdrawn: FAIL``. The check printed::

    withdrawn: searching build/release
    withdrawn: the 2048x39 shape appears in:
      build/release/lef/fakeram7_2048x39.lef
      build/release/verilog/fakeram7_2048x39.v
      build/release/lib/fakeram7_2048x39.lib
    withdrawn: FAIL

and sign-off judged it caught::

    $ signoff run signoff/hazel_cls.toml --only faults --out build/signoff/faults -j 4 -v
    PASS  faults       4 of 4 items passed, 149 s
            pass withdrawn_in_release: the command exited with 1 and printed 'withdrawn: FAIL'

The ``report.json`` kept from run main-4 does not show this. Its ``checks.faults`` entry reads ``n/a`` with the note
``no [[fault]] is listed for this run``, and its ``record`` check is ``n/a`` too, although the run record "Sign-off from
a clean checkout, main-3", section main-4, quotes ``PASS faults 4 of 4 items passed``. The result above therefore comes
from the run at ``7d76ab8`` alone.

Limits of the check
-------------------

The check matches the literal, lower-case text ``2048x39``, so a name spelled otherwise would pass. It skips binary and
compressed files, which leaves out the GDS and the layout databases. It also ignores the exit status and the error
output of its search, so a file that cannot be read counts as clean. ``make check-withdrawn`` searches only the netlists
present in ``build/synth`` and ``build/pnr`` when it runs. Before the flow has run it searches the release alone and
still passes.
