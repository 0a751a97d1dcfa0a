slice-route-4: the slice rebuilt from sources, with its patches kept
====================================================================

This run took the slice of commit 9b6f986 from synthesis to the hand-off views in an empty build folder,
then through a full sign-off run. The flow was the one of slice-route-3 with two changes: the ECO keeps
cells with less than 8 ps of FF hold slack out of its threshold swaps, and the routed parasitics are
extracted in a session of their own.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - other
   * - clock tree, after repair
     - -10.0
     - +1.6
     - 63.0% utilization
   * - global route, after repair
     - -18.5 (TNS -0.04 ns)
     - +6.0
     - overflow 0, 63.2% utilization
   * - detailed route, extracted
     - -36.6 (TNS -0.16 ns)
     - +1.3
     - 0 DRC markers, 32 minutes, 21 GB peak
   * - ECO, extracted
     - +1.0
     - +1.3
     - 100 cells swapped, 298 kept back for hold, SLVT 16.4%
   * - sign-off (slack)
     - +1.0
     - +1.3
     - 42,224 timed endpoints

The first sign-off run on this layout failed routing and drc with about 13,000 M2 minimum-area and
8,000 corner-spacing violations, and lvs with 16 M2 shapes missing from the GDS. The routing check
explained the first: ``no wire has a patch: extract_parasitics drops them``. The ECO session had
extracted the parasitics and then written its database, so every patch of the router was lost. The
extraction now runs as a stage of its own on the routed database, and the ECO reads its SPEF.

The missing shapes were jogs of 3 nm that the router ends with a zero extension, such as
``( 128820 * ) ( 128817 * 0 )``. The database keeps the default extension there and the DEF reader of
the stream step does not, so a run-time copy of the DEF gives those end points their default extension
back (13 in this layout). The second sign-off run passed lvs.

The third run, with ``--record``, wrote the slice's row of ``runs/signoff.csv``::

   SIGNOFF PASS ptc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.001021 hold_slack_ns=0.001314 timed_endpoints=42224 power_mw=43.77
   cell_area_um2=9165.3 die_area_um2=23112 wire_length_um=4.7379e+05 tile_interval_ratio=1

The scan flush of the slice's final netlist passed all four chains, and its broken copy failed chain 1
only. Not run on this slice: the flat timing and acceptance scripts, which need the routed top.

The GDS that the top reads (``build/ptc_slice/views/ptc_slice.gds``, the same bytes as
``6_final.gds``) was streamed again after that run, when the stream step's jog fix became common to both
levels, so the top's levels check found no slice run that had judged it. A fourth full run on commit
``65f8f36``, ``signoff run signoff/ptc_slice.toml -j 4 --record``, judged that GDS in 21 minutes with the
same verdict and the same figures::

   SIGNOFF PASS ptc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
