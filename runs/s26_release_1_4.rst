s26: release runs of release 1.4
================================

The release candidate 0f64ab6 was cloned to a folder beside the project, so that ``signoff lock`` compares, with an
empty build folder. ``make gds`` built A0, B0, the fast grade, B0 after ECO 1 and B0 after ECO 2 in turn (00:14 to
00:29), and each level's final DEF came out byte for byte equal to the working build's. Then ``make signoff
VARIANT=... SIGNOFF_FLAGS=--release`` ran for each level.

The first schedule started the runs 13 minutes apart at eight jobs each. B0's run, started beside A0's, was killed
by the kernel for want of memory at 576 s, while A0's run was in its DRC and clock checks; its own checks ran on
and passed, and the make failed on the killed run. From then on the runs went one at a time in the first clone
(the fast grade alone, then B0 after ECO 1, then B0 after ECO 2), and B0 ran again in a second clone of the same
commit with a build folder of its own (A0 and B0 built again, 01:41 to 01:48) at four jobs, beside B0 after ECO 2's
run. No two runs shared a build folder.

.. list-table::
   :header-rows: 1

   * - level
     - ran beside
     - verdict
     - figures against the record
   * - A0
     - B0's first run (killed)
     - SIGNOFF PASS, 31 passed; every own check passes
     - ``record`` 18 of 18; setup +44.1 ps, hold +1.1 ps, drop 1.75%
   * - B0, first clone
     - A0's run, then the fast grade's start
     - killed at 576 s (out of memory) after 21 checks had passed; own checks pass
     -
   * - fast grade
     - B0's first run for its first 6 minutes, then alone
     - SIGNOFF PASS, 32 passed; every own check passes
     - ``record`` 18 of 18; setup +24.3 ps, hold +5.3 ps, drop 1.84%
   * - B0 after ECO 1
     - alone, with the second clone's builds in its last 3 minutes
     - SIGNOFF PASS, 32 passed; every own check passes, ``final-equivalence`` among them
     - ``record`` 18 of 18; setup +57.3 ps, hold +2.7 ps, drop 1.75%
   * - B0 after ECO 2
     - B0's second run
     - SIGNOFF FAIL, 31 passed, failed ``equiv``: under ``--release`` the pending 'tool:' row may not stay open; every own check passes, ``final-equivalence`` (EQUIVALENT) among them
     - ``record`` 18 of 18; setup +51.9 ps, hold +2.7 ps, drop 1.75%; ``u_stream.result_p4[9]`` undecided as in s24
   * - B0, second clone
     - B0 after ECO 2's run
     - SIGNOFF PASS, 32 passed at four jobs; every own check passes
     - ``record`` 18 of 18; setup +57.3 ps, hold +2.7 ps, drop 1.75%

So A0, B0, the fast grade and B0 after ECO 1 pass under the release bars from 0f64ab6, with every figure equal to
the record and every own check passing. B0 after ECO 2 passes every check but ``equiv``, whose one undecided
register is the pending 'tool:' row, and is not signed off. Release 1.4 is 0f64ab6 with that item open.

Not run: A0's and the fast grade's views and layouts were not compared with any other machine's; the memory that
each run takes was not measured, so the safe number of runs side by side on this machine is taken as one at eight
jobs, or two at four jobs each.
