Withdrawn memory shape
======================

The 2048x39 memory shape is withdrawn, and no release, netlist or layout file of the block may refer to it.
``scripts/check_withdrawn.sh`` searches every file and folder that it is given, text and binary alike, for the text
``2048x39`` in any letter case. It fails on a match, on an input that does not exist or cannot be read, and when it is
given nothing. CI runs it on its bad input first, which must fail, and then as ``make check-withdrawn`` after ``make
place``, on the memory release and every netlist and DEF in the build. ``make own-checks`` runs the same target on
the whole layout, GDS included, and sign-off plants a release that derives the shape and expects the check to fail.

CI
--

CI ran from a clean clone of commit ``a1be699`` with an empty home folder (run ci-a1be699) and ended::

    ci: withdrawn_bad_input passed in 0 s
    ci: withdrawn passed in 0 s
    ci: missed: none
    9 passed, 0 failed

Its step ``withdrawn`` searched the release and the netlists and DEF files of synthesis, the floorplan, the grid and
placement, and found nothing::

    scripts/check_withdrawn.sh build/release build/synth/hazel_cls.v build/pnr/1_floorplan.v build/pnr/2_pdn.v build/pnr/3_place.v build/pnr/1_floorplan.def build/pnr/2_pdn.def build/pnr/3_place.def
    withdrawn: searching build/release (7 files)
    withdrawn: searching build/synth/hazel_cls.v (1 files)
    withdrawn: searching build/pnr/1_floorplan.v (1 files)
    withdrawn: searching build/pnr/2_pdn.v (1 files)
    withdrawn: searching build/pnr/3_place.v (1 files)
    withdrawn: searching build/pnr/1_floorplan.def (1 files)
    withdrawn: searching build/pnr/2_pdn.def (1 files)
    withdrawn: searching build/pnr/3_place.def (1 files)
    withdrawn: PASS, no reference to the 2048x39 shape

Its step ``withdrawn_bad_input`` passes only when the check fails on ``tests/cases/withdrawn_shape.v``, which
instantiates ``fakeram7_2048x39``, and it did (exit 1)::

    withdrawn: searching tests/cases/withdrawn_shape.v (1 files)
    withdrawn: the 2048x39 shape appears in:
      tests/cases/withdrawn_shape.v
    withdrawn: FAIL

Whole layout
------------

On the layout of run main-5 the own checks searched the release, the ten netlists from synthesis to the final routed
netlist, the eight DEF files and the final GDS, and found nothing::

    withdrawn: searching build/release (7 files)
    withdrawn: searching build/synth/hazel_cls.v (1 files)
    withdrawn: searching build/pnr/final.v (1 files)
    withdrawn: searching build/pnr/final.def (1 files)
    withdrawn: searching build/pnr/final.gds (1 files)
    withdrawn: PASS, no reference to the 2048x39 shape

(lines for the other netlists and DEF files left out).

Planted sign-off fault
----------------------

The fault ``withdrawn_in_release`` adds ``fakeram7_2048x39`` to the shapes that ``scripts/release_memories.tcl``
derives, rebuilds the release in a copy of the project and runs the check on it. Sign-off requires the line
``withdrawn: FAIL``, and in run main-5 it judged the fault caught::

    PASS  faults       4 of 4 items passed, 68 s
            pass withdrawn_in_release: the command exited with 1 and printed 'withdrawn: FAIL'

Limits of the check
-------------------

The check looks for the shape's name only. A memory of 2048 words of 39 bits under another name, or a name inside a
compressed file, would pass. No compressed file is part of the release or the build's netlists. Before the flow has
run, ``make check-withdrawn`` fails, because it finds no synthesized netlist to search.

An earlier form of the check (run at commit ``7d76ab8``) matched only the lower-case text in text files and counted an
unreadable file as clean. It found nothing in the release and the netlists of that commit either.
