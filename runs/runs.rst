Runs
====

Each layout run that decided something, oldest first. Setup is the worst
slack at the slow corner and hold the worst at the fast corner, both in
ps on extracted wires with ``scan_en`` and ``test_mode`` held low, as the
sign-off modes hold them. Overflow is global routing's, and DRC the
violations that the router left. Area is the routed utilization (cells,
taps and macros over the core). The commit is the flow's, and the RTL is
that of its day. The records give the causes and fixes.

===== ========================= ======= ============= ===== ===== ======== ===== ===== ======= ============================
Level Run                       Stage   WNS           TNS   Hold  Overflow DRC   Area  Commit  Record
===== ========================= ======= ============= ===== ===== ======== ===== ===== ======= ============================
Lane  First route               6_route                           0        961         dcfd330 ``layout_lane.rst``
Lane  Column on M5 tracks       6_route                           0        6           dcfd330 ``layout_lane.rst``
Lane  MAX_GROUP 64              GDS     met, not kept 0     11.8  0        0     53.1% dcfd330 ``layout_lane.rst``
Pool  Bank rows abut            7_eco                             0        6           dcfd330 ``layout_pool.rst``
Pool  Halo between rows         GDS     met, not kept 0     15.9  0        0     46.6% 728127a ``layout_pool.rst``
Top   One tree, lane 64         GDS     met, not kept 0     12.1  0        0     80.8% 728127a ``layout_top.rst``
Top   Latency on partition pins GDS     met, not kept 0     13.2  0        0     81.3% none    ``layout_top.rst``
Top   One tree, lane 80         GDS     met, not kept 0     12.4  0        0     81.5% c24c084 ``layout_top.rst``
Lane  MAX_GROUP 80              GDS     -29.1         -69.4 15.2  0        0     53.9% 3f5376d ``layout_lane.rst``
Top   Trunk and pads            GDS     met, not kept 0     12.3  0        0     81.2% 3f5376d ``layout_top.rst``
Lane  High effort               GDS     met, not kept 0     14.5  0        0     53.9% de1eb83 ``layout_lane.rst``
Lane  Clock on M3 to M5         GDS     met, not kept 0     12.0  0        3           none    ``layout_lane.rst``
Lane  Column on M3 tracks       GDS     met, not kept 0     11.8  0        0     53.6% 56264eb ``layout_lane.rst``
Pool  Final                     GDS     met, not kept 0     15.5  0        0     46.6% 56264eb ``layout_pool.rst``
Top   Final                     GDS     met, not kept 0     11.7  0        0     81.3% 56264eb ``layout_top.rst``
Lane  Port buffers              GDS     met, not kept 0     9.6   0        0     53.5% none    ``layout_signoff_ports.rst``
Lane  Far register moved        GDS     met, not kept 0     11.4  0        0     53.4% none    ``layout_signoff_ports.rst``
Lane  Wide rule on root only    GDS     met, not kept 0     12.0  0        0     53.7% e3060f6 ``layout_signoff_ports.rst``
Pool  Any leaf for a register   GDS     met, not kept 0     16.1  0        0     46.8% e3060f6 ``layout_signoff_ports.rst``
Lane  Rules after the tree      GDS     met, not kept 0     11.9  0        0     53.4% 9d280a6 ``layout_signoff_ports.rst``
Pool  Rules after the tree      GDS     met, not kept 0     14.1  0        0     46.9% 9d280a6 ``layout_signoff_ports.rst``
Top   Rules after the tree      GDS     met, not kept 0     13.1  0        0     81.0% 9d280a6 ``layout_signoff_ports.rst``
Lane  Memory leads 120, 90 ps   GDS     met, not kept 0     13.7  0        0     53.5% none    ``layout_grid_reserve.rst``
Lane  Reserve in every repair   GDS     -5.2          -6.1  11.8  0        0     54.0% 4ca0224 ``layout_grid_reserve.rst``
Lane  Reserve from the tree on  GDS     -1.3          -2.1  13.7  0        0     53.8% 4ceff2f ``layout_grid_reserve.rst``
Top   Grid on partition straps  GDS     met, not kept 0     12.5  0        0     81.1% none    ``layout_grid_reserve.rst``
Top   Trim, gates and leaves    GDS     met, not kept 0     12.1  0        0     81.0% none    ``layout_grid_reserve.rst``
Top   Skew limit 15 ps          GDS     met, not kept 0     11.8  0        0     81.0% 4ceff2f ``layout_grid_reserve.rst``
Lane  Test inputs low in setup  GDS     met, not kept 0     15.4  0        0     53.5% 7b463af ``layout_repair_modes.rst``
Pool  Test inputs low in setup  GDS     met, not kept 0     14.8  0        0     46.4% 7b463af ``layout_repair_modes.rst``
Top   Test inputs low in setup  GDS     met, not kept 0     12.4  0        0     81.0% 7b463af ``layout_repair_modes.rst``
Top   Trim at both corners      GDS     met, not kept 0     12.3  0        0     81.0% 22a7048 ``layout_repair_modes.rst``
Lane  Clean sign-off run        GDS     +10.8         0     15.4  0        0     53.5% bf93240 ``layout_lane.rst``
Pool  Clean sign-off run        GDS     +61.2         0     14.8  0        0     46.4% bf93240 ``layout_pool.rst``
Top   Clean sign-off run        GDS     +62.6         0     12.3  0        0     81.0% bf93240 ``layout_top.rst``
Lane  Wired budgets, take-back  GDS     +12.8         0     10.2  0        0     53.0% 0792340 ``layout_hold_buffers.rst``
Pool  Wired budgets, take-back  GDS     +51.9         0     10.1  0        0     46.1% 0792340 ``layout_hold_buffers.rst``
Top   Wired budgets, take-back  GDS     +36.3         0     10.2  0        0     80.4% 0792340 ``layout_hold_buffers.rst``
Lane  Revision B by ECO         GDS     +12.8         0     10.2  0        0     53.1% 0792340 ``layout_lane_revb.rst``
Lane  Release run               GDS     +12.8         0     10.2  0        0     53.0% e3e9b22 ``layout_lane.rst``
Pool  Release run               GDS     +51.9         0     10.1  0        0     46.1% e3e9b22 ``layout_pool.rst``
Top   Release run, hold 20 ps   GDS     +35.1         0     20.0  0        0     80.5% e3e9b22 ``layout_top.rst``
Lane  Release run, revision B   GDS     +12.8         0     10.2  0        0     53.1% e3e9b22 ``layout_lane_revb.rst``
Lane  Sign-off's extraction     GDS     +18.3         0     10.1  0        0     53.0% a30e8de ``layout_extraction.rst``
Pool  Sign-off's extraction     GDS     +44.4         0     10.0  0        0     46.1% a30e8de ``layout_extraction.rst``
Top   Same, hold 10 ps          GDS     +23.3         0     10.0  0        0     80.4% a30e8de ``layout_extraction.rst``
Lane  Same, revision B          GDS     +18.3         0     10.1  0        0     53.1% a30e8de ``layout_lane_revb.rst``
Lane  Release 1.1 run           GDS     +18.3         0     10.1  0        0     53.0% 4b2b3f3 ``layout_extraction.rst``
Pool  Release 1.1 run           GDS     +44.4         0     10.0  0        0     46.1% 4b2b3f3 ``layout_extraction.rst``
Top   Release 1.1 run           GDS     +23.3         0     10.0  0        0     80.4% 4b2b3f3 ``layout_extraction.rst``
Lane  Release 1.1, revision B   GDS     +18.3         0     10.1  0        0     53.1% 4b2b3f3 ``layout_lane_revb.rst``
Lane  Revision C on spares      GDS     -104.8        -105  9.5   0        0           none    ``layout_lane_revc.rst``
Lane  Spare base                GDS     +29.6         0     10.0  0        0     53.3% e68b419 ``layout_spares.rst``
Pool  Spare base                GDS     +47.4         0     10.2  0        0     46.5% e68b419 ``layout_spares.rst``
Top   Spare base                GDS     +61.4         0     10.1  0        0     80.5% e68b419 ``layout_spares.rst``
Lane  Revision C on the base    GDS     -31.2         -31   7.7   0        0     53.4% e68b419 ``layout_lane_revc.rst``
Lane  Rev C, change at the mux  GDS     +16.4         0     8.6   0        0     53.4% 812a60f ``layout_lane_revc.rst``
Lane  Same, one track clear     GDS     +21.2         0     9.9   0        0     53.4% 55fc3ca ``layout_lane_revc.rst``
Lane  Same, two tracks clear    GDS     +20.3         0     9.9   0        0     53.4% 28e15e7 ``layout_lane_revc.rst``
Lane  Release 1.2 run           GDS     +29.6         0     10.0  0        0     53.3% e137c13 ``layout_spares.rst``
Pool  Release 1.2 run           GDS     +47.4         0     10.2  0        0     46.5% e137c13 ``layout_spares.rst``
Top   Release 1.2 run           GDS     +61.4         0     10.1  0        0     80.5% e137c13 ``layout_spares.rst``
Lane  Release 1.2, revision B   GDS     +30.7         0     10.0  0        0     53.4% e137c13 ``layout_lane_revb.rst``
Lane  Release 1.2, revision C   GDS     +20.3         0     9.9   0        0     53.4% e137c13 ``layout_lane_revc.rst``
Lane  Mended RTL                GDS     +22.1         0     10.1           0           e4055f1 ``layout_clock_round_memories.rst``
Top   Mended RTL                GDS     +25.8         0     10.1           0           e4055f1 ``layout_clock_round_memories.rst``
Lane  Round memory columns      GDS     +16.3         0     10.2           0           18837cc ``layout_clock_round_memories.rst``
Lane  Closed columns, lane only GDS     +31.7         0     10.1  40       0     53.5% b026d1c ``layout_clock_round_memories.rst``
Pool  Closed columns, lane only GDS     +47.4         0     10.2  263      0     46.5% b026d1c ``layout_clock_round_memories.rst``
Top   Closed columns, lane only GDS     +18.0         0     10.1  0        0     80.5% b026d1c ``layout_clock_round_memories.rst``
Lane  Revision B, relaid base   GDS     +31.7         0     10.1           0     53.5% d0569f6 ``layout_lane_revb.rst``
Lane  Revision C, any cluster   GDS     +31.3         0     10.2           0     53.5% 14c240a ``layout_lane_revc.rst``
Lane  Revision C, weak taps     GDS     +21.0         0     10.2           0     53.5% 99dee0d ``layout_lane_revc.rst``
Lane  Release 1.3 run           GDS     +31.7         0     10.1  40       0     53.5% d28c5c1 ``layout_clock_round_memories.rst``
Pool  Release 1.3 run           GDS     +47.4         0     10.2  263      0     46.5% d28c5c1 ``layout_pool.rst``
Top   Release 1.3 run           GDS     +18.0         0     10.1  0        0     80.5% d28c5c1 ``layout_clock_round_memories.rst``
Lane  Release 1.3, revision C   GDS     +21.0         0     10.2           0     53.5% d28c5c1 ``layout_lane_revc.rst``
Lane  Release 1.4 run           GDS     +31.7         0     10.1  40       0     53.5% e2950b0 ``layout_clock_round_memories.rst``
Pool  Release 1.4 run           GDS     +47.4         0     10.2  263      0     46.5% e2950b0 ``layout_pool.rst``
Top   Release 1.4 run           GDS     +18.0         0     10.1  0        0     80.5% e2950b0 ``layout_clock_round_memories.rst``
Lane  Release 1.4, revision C   GDS     +21.0         0     10.2           0     53.5% e2950b0 ``layout_lane_revc.rst``
Lane  Release 1.5 run           GDS     +31.7         0     10.1  40       0     53.5% 6b500c7 ``layout_clock_round_memories.rst``
Pool  Release 1.5 run           GDS     +47.4         0     10.2  263      0     46.5% 6b500c7 ``layout_pool.rst``
Top   Release 1.5 run           GDS     +18.0         0     10.1  0        0     80.5% 6b500c7 ``layout_clock_round_memories.rst``
Lane  Release 1.5, revision C   GDS     +21.0         0     10.2           0     53.5% 6b500c7 ``layout_lane_revc.rst``
===== ========================= ======= ============= ===== ===== ======== ===== ===== ======= ============================

Up to commit 2c6ebfe the layout's logs printed the worst setup slack only
when it was negative, so a met setup of those runs is given signed only where
the final stage's report of its worst paths was kept
(``reports/8_final_setup_slow_functional.rpt``). That is so for the clean run
of commit bf93240 alone, and the other met rows read "met, not kept". From
commit 2c6ebfe on the logs print the signed worst slack. In that run the lane's worst path runs from ``scan_in[3]``
through three hold buffers into a scan input (+10.8 ps), and its worst data
path from ``cfg_wdata[29]`` (+14.8 ps). The sign-off runs of the same
layouts read 16.9, 74.3 and 65.1 ps on their own extraction (Sign-off
report excerpts, Timing). The release 1.0 run's layouts are those of the
wired budgets and the take-back, but for the top, which kept 20 ps of hold
margin from commit 6feba52 (run record "Hold buffers and the clocks that
the repairs read"). From commit a30e8de the routed stages extract as
sign-off does and the top keeps 10 ps, and the release 1.1 run rebuilt
exactly those layouts (the same DEF files at every level).
The release 1.4 run (``make signoff`` on a clean checkout of commit
e2950b0, four threads a step) changed no file of the RTL, the flow or the
constraints since release 1.3, and rebuilt the same figures. Its DEF files
at every level and for revisions B and C are byte for byte those of a whole
run on commit d2593ae the same day; release 1.3's build was not kept for a
comparison. The release 1.5 run on commit 6b500c7, which changed only
revision B's bench and documents, built the same DEF files again.
The release 1.2 run (``make signoff`` on a clean checkout of commit
e137c13, four threads a step) gave the same layout figures as the runs
at e68b419 (base) and 28e15e7 (revision C) in the rows above. From the
rows of commit b026d1c on, the overflow column gives the global route's
count after the repairs' incremental route (the route stage's congestion
line), where the router then left no violation; the earlier rows took
another reading, not kept, and rows without a figure were not read. The
pool's layout of b026d1c reads the same setup, hold and hold-buffer figures
as release 1.2's, its RTL and its flow settings being unchanged; its DEF
was not compared.

The lane's ``MAX_GROUP`` went from 64 to 80 (RTL commit 5dd6988) between
the runs at c24c084 and 3f5376d. Each run was made on the working tree that
its commit then recorded. The runs marked none were made on working trees
that no commit recorded as they stood.
The top's utilization counts the partitions as macros.

Bench runs that decided something have records of their own. Revision B's
core reset on saturated counts is in ``bench_revb_core_reset.rst``.
