Release 1.2 candidate with 4x spare chain heads (commit 8ca4115)
================================================================

A clean build of commit 8ca4115 (``make handoff THREADS=8`` in a fresh clone with an empty build
folder), then ``signoff run signoff/dds_line.toml -j 10`` without ``--record``, ``make check-clock-tree``
and ``make check-idle-power`` on it. The rest of ``make check-targets``, the drills and the release run
were not run on this build.

Sign-off: ``SIGNOFF OPEN dds_line (not signed off): 28 passed; open: goals`` (release 1.1's power goal
of 77.4 mW, the listed pending row). Figures: power 79.843 mW (1.2 bound 80.2, met), setup +0.305 ns,
hold +0.012 ns, cell area 722,510 um2.

``make check-spares`` (from ``make handoff``): 1,153 spare cells, 16,948.3 um2 in 60 clusters; reach
passed, 43,934 logic cells (1,510 clock cells not counted), farthest 123.6 um from a cluster.

``make check-idle-power``: PASS, idle 6.869 mW, 12.16% of full load 56.469 mW (limits 6.9 mW, 15%).

``make check-clock-tree`` register skew on clk (ns), slow / typical / fast:

* func: 0.505 / 0.315 / 0.197
* shift: 0.600 / 0.366 / 0.222

Against run 019 (0.548 / 0.341 / 0.212) the skew fell, but the slow and typical figures still exceed
release 1.0's 0.48 / 0.30 ns, so the candidate is not yet a release.
