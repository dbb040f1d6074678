====
Runs
====

One row for each run that decided something. Timing is at SS with the long-life grade (cells 1.113 late,
nets 1.05, SRAMs 1.166 up to run 17 and 1.603 from run 18 on) and 21.7 ps of setup uncertainty against
723.38 ps. Placed figures use ideal clocks and placement parasitics; later runs take the flow's extracted
figures after the ECO rounds. Hold is at FF. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - cell area (um2)
     - record
   * - 1
     - mud_node
     - 0dccf46
     - placement, 242 x 279 um
     - -263
     - -126,664
     - -
     - -
     - -
     - -
     - :doc:`001_node_first_placement`
   * - 2
     - mud_node
     - 0dccf46 with store and join fixes
     - placement
     - -4.1
     - -24.9
     - -9.6
     - -
     - -
     - -
     - :doc:`001_node_first_placement`
   * - 3
     - mud_node
     - 4254740
     - placement, 245.8 x 283.0 um
     - +19.0
     - 0
     - +21.5
     - -
     - -
     - 40,559 (58.3%)
     - :doc:`002_placed_levels`
   * - 4
     - mud_top
     - 4254740
     - placement, 1143.5 x 380.2 um
     - -1086.0
     - -107,823
     - -6.9
     - -
     - -
     - -
     - :doc:`002_placed_levels`
   * - 5
     - mud_top
     - 64730dc
     - placement, 1143.5 x 380.2 um
     - +50.8
     - 0
     - -6.9
     - -
     - -
     - -
     - :doc:`003_top_reset_groups`
   * - 6
     - mud_node
     - 70caa52 (flow e087d11)
     - final database, GDS, whole sign-off
     - +1.1 (sign-off -0.05)
     - 0 (sign-off -0.05)
     - +12.2
     - 35 tracks
     - 0
     - 42,141 (60.6%)
     - :doc:`006_first_full_pass`, :doc:`004_node_back_end`
   * - 6
     - mud_top
     - 70caa52 (flow e087d11)
     - final database, GDS, whole sign-off
     - +8.3
     - 0
     - +7.7
     - 5 tracks
     - 0
     - 66.4% of the core
     - :doc:`006_first_full_pass`, :doc:`005_top_back_end`
   * - 7
     - mud_node
     - c137918
     - synthesis at LANES = 6 to 13
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`007_lane_count`
   * - 8a
     - mud_node
     - c137918
     - final database
     - +32.5
     - 0
     - +12.4
     - 27 tracks
     - 0
     - 60.09% of the core
     - :doc:`008_closure_lanes6`
   * - 8b
     - mud_node
     - c137918 (flow 539ed29)
     - final database, power and IR
     - +15.9
     - 0
     - +11.4
     - 13 tracks
     - 0
     - -
     - :doc:`008_closure_lanes6`
   * - 8c
     - mud_node
     - c137918
     - final database, layout checks
     - +23.7
     - 0
     - +11.6
     - 12 tracks
     - 0
     - 62.24% of the core
     - :doc:`008_closure_lanes6`
   * - 8c
     - mud_top
     - c137918
     - final database, layout checks, sign-off groups
     - +14.8
     - 0
     - +8.0
     - 5 tracks
     - 0
     - 64.8% of the core
     - :doc:`008_closure_lanes6`
   * - 9
     - mud_node
     - c137918 (flow 9bb9dc2)
     - release: GDS, whole sign-off
     - +16.4 (sign-off +18.2)
     - 0
     - +11.4 (sign-off +11.0)
     - 7 tracks
     - 0
     - 61.95% of the core
     - :doc:`009_release`
   * - 9
     - mud_top
     - c137918 (flow 9bb9dc2)
     - release: GDS, whole sign-off
     - +21.6
     - 0
     - +9.1
     - 1 track
     - 0
     - 65.35% of the core
     - :doc:`009_release`
   * - 10
     - mud_node
     - c137918 (flow 9e7ddf7)
     - whole sign-off, SIGNOFF PASS
     - +12.3
     - 0
     - +10.8
     - 5 tracks
     - 0
     - 61.57% of the core
     - :doc:`010_release_1_1`
   * - 10
     - mud_top
     - c137918 (flow 9e7ddf7)
     - whole sign-off, SIGNOFF PASS; own clock slew 38.7 ps
     - +6.3
     - 0
     - +8.8
     - -
     - 0
     - 65.35% of the core
     - :doc:`010_release_1_1`
   * - 11
     - mud_node
     - c137918 (flow 3fe7a1d)
     - whole sign-off, SIGNOFF PASS
     - +12.3
     - 0
     - +10.8
     - 5 tracks
     - 0
     - 61.57% of the core
     - :doc:`011_release_1_1_run`
   * - 11
     - mud_top
     - c137918 (flow 3fe7a1d)
     - whole sign-off; top's sign-off again at four jobs, SIGNOFF PASS
     - +5.5
     - 0
     - +8.8
     - -
     - 0
     - 65.35% of the core
     - :doc:`011_release_1_1_run`
   * - 12
     - mud_node
     - c137918 (flow bc74276)
     - one uninterrupted ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +12.3
     - 0
     - +10.8
     - 5 tracks
     - 0
     - 61.57% of the core
     - :doc:`012_release_1_2_run`
   * - 12
     - mud_top
     - c137918 (flow bc74276)
     - one uninterrupted ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +5.5
     - 0
     - +8.8
     - -
     - 0
     - 65.35% of the core
     - :doc:`012_release_1_2_run`
   * - 13
     - mud_node_l10
     - d4f2eca (MUD_LANES=10)
     - first layout to GDS, 238.032 x 274.320 um; whole sign-off PASS
     - -15.7
     - -72.2
     - +12.3
     - 0 (placed)
     - 0
     - 60% design area at placement
     - :doc:`013_derivative_first_layout`
   * - 13
     - mud_top_l10
     - d4f2eca (MUD_LANES=10)
     - first layout to GDS, 1112.400 x 371.520 um; no sign-off run
     - +8.9
     - 0
     - +9.0
     - -
     - 0
     - -
     - :doc:`013_derivative_first_layout`
   * - 14
     - mud_node_l10
     - d4f2eca (MUD_LANES=10; flow dc0f4be)
     - chain head registers by their pins, outline from the measured growth, 239.328 x 276.480 um; whole
       sign-off PASS
     - +12.6
     - 0
     - +11.9
     - 24 tracks
     - 0
     - 61.04% of the core
     - :doc:`014_derivative_freeze`
   * - 14
     - mud_top_l10
     - d4f2eca (MUD_LANES=10; flow dc0f4be)
     - M7 at half pitch over the nodes, clock slew repair by side, 1117.584 x 371.520 um; power and drop
       groups pass, whole sign-off stopped for memory at four jobs
     - +9.2
     - 0
     - +6.7
     - 5 tracks
     - 0
     - -
     - :doc:`014_derivative_freeze`
   * - 15
     - mud_top_l10
     - d4f2eca (MUD_LANES=10; layout of run 14)
     - sign-off of run 14's layout: a whole run at two jobs reported 26 groups and was stopped by the kernel
       (a CI dry run beside it); routing, DRC, levels and goals on their own; all pass but the four items
       of the locked upstream run; coverage and mutants measured without that run, as the release's
     - +9.1
     - 0
     - +6.7
     - 5 tracks
     - 0
     - -
     - :doc:`015_derivative_top_signoff`
   * - 16
     - mud_top_l10
     - d4f2eca (MUD_LANES=10; layout of run 14)
     - whole sign-off run in one piece at three jobs with --record (3 h 36 min, 38.5 GB at most):
       SIGNOFF OPEN, 25 groups passed, open only the four items of the locked upstream run
     - +9.1
     - 0
     - +6.7
     - 5 tracks
     - 0
     - -
     - :doc:`016_derivative_top_whole_run`
   * - 17
     - mud_node
     - c137918 (release node, rebuilt at bd4c93e)
     - sign-off's DRC group alone on the rebuilt release node (1.6d: 125 of 621 windows, 22 of the 188
       targets, clean) and the project's deck over all 188 (clean): the 'tool:' row stands
     - +12.3
     - 0
     - +10.8
     - 5 tracks
     - 0
     - -
     - :doc:`017_node_drc_windows_again`
   * - 18
     - mud_node
     - 3fa436b (repairs; SRAM derate from the kit)
     - final layout, growth 1.54, node ECO on clock slew; whole sign-off: SIGNOFF PASS, 27 passed; the
       project's deck: 12 markers of V1.S.4 in the south pin band
     - +12.9
     - 0
     - +12.0
     - 6 tracks
     - 0
     - 19,751
     - :doc:`018_repairs_relayout`
   * - 18
     - mud_top
     - 3fa436b
     - final layout, nodes moved north off the M6 pairs, ECO split and trunk hold; sign-off without
       coverage, mutants and DRC: nine groups passed before the kernel stopped it for memory, then slack (+3.4 ps), electrical, parasitics and corners; flat timing -17.2 ps on LLR outputs
     - +3.8 (flow)
     - 0
     - +9.2 (flow)
     - 0
     - 0
     - -
     - :doc:`018_repairs_relayout`
   * - 18
     - mud_node_l10
     - 3fa436b (MUD_LANES=10)
     - final layout on the frozen outline, flow only
     - +12.2 (flow)
     - 0
     - +12.1 (flow)
     - 18 tracks
     - 0
     - -
     - :doc:`018_repairs_relayout`
   * - 18
     - mud_top_l10
     - 3fa436b (MUD_LANES=10)
     - final layout on the frozen outline, flow only
     - +25.5 (flow)
     - 0
     - +5.7 (flow)
     - 1 track
     - 0
     - -
     - :doc:`018_repairs_relayout`
   * - 19
     - mud_node
     - c4c66ba (load judged against FULL with a same-cycle release applied)
     - final layout; whole sign-off in one make signoff: SIGNOFF PASS, 28 passed; own checks passed
     - +19.4
     - 0
     - +10.5
     - 1 track
     - 0
     - 19,381
     - :doc:`019_pair_reload_signoff`
   * - 19
     - mud_top
     - c4c66ba
     - final layout; whole sign-off in the same make signoff: SIGNOFF PASS, 29 passed; flat timing +9.4 ps
     - +11.8
     - 0
     - +7.7
     - 2 tracks
     - 0
     - 7,865
     - :doc:`019_pair_reload_signoff`
   * - 19
     - mud_node_l10
     - c4c66ba (MUD_LANES=10)
     - final layout, one step wider than frozen (239.760 x 276.480 um), flow only
     - +12.6 (flow)
     - 0
     - +11.9 (flow)
     - 33 tracks
     - 0
     - -
     - :doc:`019_pair_reload_signoff`
   * - 19
     - mud_top_l10
     - c4c66ba (MUD_LANES=10)
     - final layout, 1119.312 x 373.680 um, flow only
     - +15.9 (flow)
     - 0
     - +6.7 (flow)
     - 1 track
     - 0
     - -
     - :doc:`019_pair_reload_signoff`
   * - 20
     - mud_node_l10
     - c4c66ba (MUD_LANES=10; layout of run 19)
     - whole sign-off in one make l10-signoff with --record: SIGNOFF PASS, 28 passed; own checks at L = 10:
       DRC deck 12 V1.S.4 markers (pending)
     - +14.6
     - 0
     - +11.8
     - 33 tracks
     - 0
     - 61.21% of the core
     - :doc:`020_derivative_signoff`
   * - 20
     - mud_top_l10
     - c4c66ba (MUD_LANES=10; layout of run 19)
     - whole sign-off in the same make l10-signoff: SIGNOFF OPEN, 25 passed, open only the four items of
       the locked upstream run; flat timing of the chip -0.3 ps on llr_tvalid (pending)
     - +12.4
     - 0
     - +6.6
     - 1 track
     - 0
     - -
     - :doc:`020_derivative_signoff`
