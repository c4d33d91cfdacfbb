Release 1.4 build
=================

Run: ``make signoff THREADS=15`` from an empty ``build/`` in a checkout of
commit 866b6d6, both outlines side by side on eight threads each, started
at 09:44 on the build machine. A trial of the ECO on a copy of the release
1.3 routed base and the trial of *Strip ends held free at global placement*
shared the machine for part of it. The build was still in the base ECO's
second antenna round when this record was written, so it has no final
database and no sign-off yet. Its figures come from the stage logs.

What changed since release 1.3
------------------------------

- ECO (commit 866b6d6): antenna rounds back to ``repair_antennas``, with a
  ratio margin of 30% (release 1.2: 10%), up to three rounds; the router
  clean-up stops once a route leaves no fewer violations than the one
  before; ``check_placement`` runs last, so that the fill cells see every
  diode (the release 1.3 fault, described in its record).
- No input of the stages up to detailed routing changed. The base flow
  figures up to the ECO's repair equal release 1.3's to the last digit.

Narrow outline
--------------

Its placement equals release 1.3's, and global routing stopped the same
way::

    Total          1191502        467591           39.24%             4 /  3 / 165
    [ERROR GRT-0116] Global routing finished with congestion.

The cure, soft blockages over the strip ends (commit 68a16a2), came from
the trial that ran beside this build and is not in it.

Base outline
------------

.. list-table::
   :header-rows: 1

   * - stage
     - release 1.3
     - release 1.4
   * - tree: setup, total, hold
     - -0.096 ns, -0.224 ns, +0.039 ns
     - the same
   * - global route: overflow, antenna nets, setup after the diodes
     - 0, 23, -1.190 ns
     - the same
   * - detailed route: violations, minutes
     - 0, 51
     - 0, 63
   * - ECO before and after repair
     - -1.511 ns, then +0.019 ns and hold +0.150 ns
     - the same
   * - ECO reroute: router violations at its last pass, minutes
     - 26 (from 50,241)
     - 26 (from 50,241), 83
   * - ECO antenna round 0: nets, diodes, router
     - 300, 822 scripted, 84
     - 300, 2,057, 52,606 down to 105 at its last pass
   * - ECO antenna round 1
     - 137, 448 scripted, 115
     - 144, 1,125, 43,953 down to 1,113 at its ninth pass (running)

The first round of ``repair_antennas`` fixed 156 of 300 nets, about as many
as the scripted round of release 1.3, but with 2.5 times the diodes, and
each round reroutes the whole block: 83 minutes for the ECO's reroute and
about an hour for each antenna round on a shared machine. Three rounds and
the clean-up take the ECO past four hours, which does not fit a release
build beside other work. The antenna repair needs a cheaper form before the
next release: fewer nets left after the global route's own repair, or the
scripted diodes of release 1.3 (whose placement fault is now fixed) with
enough diodes per pin to converge.

Not run: sign-off, the project's final checks, the views of either outline,
and ``signoff run --release``.
