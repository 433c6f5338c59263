Runs
====

Each row is one run of the flow or of a trial synthesis, in the order they
were made. ``runs/signoff.csv`` holds each level's main sign-off figures as
``signoff run --record`` wrote them (the tile's from run s18, release 1.0's
top from run v1, release 1.1's ECO'd top, ``dpd_top_burst``, from run b3); ``signoff`` compares later runs with it. Slack is at the slow corner in ``func`` with ideal clocks unless
the stage says otherwise. Area is standard-cell area without macros. A run
that decided something has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
     - note
   * - t1
     - tile
     - trial synthesis, TERMS = 10, 8, 6
     - +266 (stage 1, no wires)
     - 
     - 
     - 
     - 
     - 6,420 / 5,603 / 4,761
     - 45,898 / 39,886 / 34,202
     - Yosys with ABC, see ``tile_sizing.rst``
   * - t2
     - tile
     - synthesis, TERMS = 10
     - 
     - 
     - 
     - 
     - 
     - 8,183
     - 67,155
     - flow synthesis (``-noabc``), before the phase rewrite
   * - t3
     - tile
     - synthesis, TERMS = 6
     - 
     - 
     - 
     - 
     - 
     - 5,561
     - 43,621
     - TERMS chosen, see ``tile_sizing.rst``
   * - t4
     - tile
     - detailed placement, 66.6 x 195.8 um
     - -252
     - -116.4
     - 
     - 
     - 
     - 6,053 (48%)
     - 
     - before post-placement repair, see ``tile_place.rst``
   * - p1
     - top
     - detailed placement, 669.3 x 200.6 um
     - +118
     - 0
     - +41
     - 
     - 
     - 977 (own cells)
     - 7,674
     - tile views from t4, no tree
   * - t5
     - tile
     - detailed placement with repair, last alignment stage per phase
     - -28.2
     - -0.37
     - 
     - 
     - 
     - 6,051 (48%)
     - 43,906
     - 5,598 um2 synthesized, -130.8 ps before repair, see ``tile_place.rst``
   * - t6
     - tile
     - clock tree and repair on t5
     - -9.0 (propagated)
     - -0.07
     - +13.0 (SS)
     - 
     - 
     - 6,197 before hold repair (50%)
     - 
     - 2,464 hold buffers (2.9% of area), see ``tile_clock.rst``
   * - t7
     - tile
     - detailed placement with repair, window copies kept apart
     - -4.0
     - -0.015
     - 
     - 
     - 
     - 6,082 (49%)
     - 43,893
     - 5,628 um2 synthesized, 216 copy flops kept, -51.7 ps before repair
   * - t8
     - tile
     - clock tree and repair on t7
     - -0.7 (propagated)
     - -0.001
     - +12.5 (SS)
     - 
     - 
     - 
     - 
     - 2,481 hold buffers (2.9%), free branch 7.7 ps from the mean
   * - t9
     - tile
     - global route on t8
     - +0.5 (flow estimate)
     - 0
     - 
     - 0
     - 
     - 
     - 
     - M3 40%, M5 7% used, see ``tile_grt.rst``
   * - p2
     - top
     - detailed placement, latency 16 RTL
     - +134.1
     - 0
     - +40.9
     - 
     - 
     - 
     - 
     - tile views from t5. Hop slack +581 ps, DAC ports +205 ps, ``trig_in`` +134 ps
   * - t10
     - tile
     - detailed route, fill, GDS on t9
     - -12.3 (sign-off, SS)
     - -0.164
     - -11.8 (SS)
     - 0
     - 0
     - 6,363
     - 45,258
     - flow's own route, 42 min at 8 threads; the committed tile. See ``tile_route.rst``
   * - s1
     - tile
     - ``signoff run`` on t10
     - -12.3
     - -0.164
     - -11.8
     - 
     - pass
     - 
     - 
     - 24 checks pass; slack, electrical (85 slew pins, 4 unbuffered ``scan_out``) and record fail
   * - s4
     - tile
     - ``signoff run --record`` on t10
     - -12.3
     - -0.164
     - -11.8
     - 
     - pass
     - 6,363
     - 
     - wrote ``runs/signoff.csv``; FAIL, since it started before ``signoff/pending`` was written
   * - s5
     - tile
     - ``signoff run`` on t10
     - -12.3
     - -0.164
     - -11.8
     - 
     - pass
     - 6,363
     - 
     - OPEN: slack and electrical fail as listed in ``signoff/pending``, every other check passes; power 11.85 mW
   * - t11
     - tile
     - ECO round on t10, routed again
     - -8.8 (sign-off, SS)
     - -0.081
     - +8.9 (flow)
     - 
     - 0 (router)
     - 
     - 
     - not used: sign-off run s3 found 11,918 M2 minimum-area markers, the route has no patches. See ``tile_route.rst``
   * - k1
     - tile
     - trial through detailed route, a copy of the term positions in each pair
     - -4.1 (extracted, own session)
     - -0.045
     - -26.0
     - 0
     - 0 (router)
     - 6,647 at global route (53%)
     - 46,210 (synthesis)
     - RTL not committed; +3.8 ps at global route against +0.5. See ``kernel_copy.rst``
   * - p3
     - top
     - detailed route, tile views from t10, stopped in its fourth pass
     - 
     - 
     - 
     - 4 (allowed)
     - 6
     - 
     - 
     - the 6 are M4 spacing at each SRAM's ``rd_out[0]`` over the SRAM below; stacks now 0.144 um apart. See ``top_route.rst``
   * - p4
     - top
     - global route, tile views from t10, SRAM stacks apart; stopped in hold repair
     - -43.8 (flow, after repair)
     - 
     - -191.2 (flow)
     - 2 (allowed)
     - 
     - 
     - 
     - placed -109.3 ps (kernel SRAM read mux), +1.7 ps after the tree; register and sequencer clock branches 265 ps apart. See ``top_route.rst``
   * - p5
     - top
     - clock-step trials on p4's placement, tree and global route of their own
     - 
     - 
     - +10.7 (SS), -2.4 (FF) at global route, no repair
     - 
     - 
     - 
     - 
     - tiles on a tree of their own along the north strip, SRAM buffers, branch balance, rows cut beside the SRAMs. See ``top_route.rst``
   * - t12
     - tile
     - routed with the per-pair position copies, ECO round, GDS
     - +1.42 (after ECO, own extraction)
     - 0.0
     - +8.69
     - 0
     - 0
     - 6,603
     - 46,210 synthesized
     - before the ECO -4.09 ps, hold -26.0 ps, 46 slew pins, as k1. See ``tile_route.rst``
   * - s6
     - tile
     - ``signoff run`` on t12
     - +1.4
     - 0.0
     - +10.1
     - 
     - 0
     - 6,603
     - 
     - 26 checks passed; ``record`` failed on figures of t10's RTL
   * - s7
     - tile
     - ``signoff run --record`` on t12
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - SIGNOFF PASS: 26 checks passed, ``record`` wrote t12's figures to ``signoff.csv``
   * - p6
     - top
     - GDS, views from t12, rebuilt clock step
     - +131.9 placed; +6.4 after global route repair
     - 0.0
     - +10.0 (flow, global route)
     - 0
     - 0
     - 1,085
     - 6,772 synthesized, 8,793 placed
     - 65 min of detailed route. See ``top_route.rst``
   * - s8
     - top
     - ``signoff run --only`` all but drc and record, on p6
     - +51.8
     - 
     - +5.0 (FF)
     - 
     - not run
     - 
     - 
     - structure, crossings, parasitics, power, ir unreadable or unlisted; see ``top_route.rst``
   * - s9
     - top
     - as s8, port buffer names without brackets
     - +51.8
     - 0.0
     - +5.0 (FF)
     - 
     - not run
     - 1,085
     - 340,878 at all levels
     - 25 checks passed; electrical (54 slew pins), clocks (clock slew 174 ps), routing (18 rail shorts at tile edges), ir (6.59%) failed, in ``signoff/pending``
   * - p7
     - top
     - trial: rows 0.324 um short of macro sides, detailed route
     - 
     - 
     - 
     - 0
     - 0 in the 5th iteration
     - 
     - 
     - not committed; p6 kept two violations to its 20th iteration
   * - ci
     - both
     - ``.ci/run`` on a clean clone of ``1d1cacb``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every group passed in 1,218 s, with flows running beside it
   * - ci
     - both
     - ``.ci/run`` on a clean clone of ``7a82212``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every group passed in 1,098 s, with sign-off and own checks running beside it
   * - s10
     - top
     - whole ``signoff run --record`` on p6, ``drc`` included
     - +51.8
     - 0.0
     - +5.0 (FF)
     - 
     - drc passes (282 of 1,407 windows, 69 min)
     - 1,085
     - 340,878 at all levels
     - SIGNOFF OPEN: 26 passed; the four misses of s9 open in ``signoff/pending``. Excerpt in ``signoff_top_s10.txt``
   * - p8
     - top
     - GDS: row halos, tree buffers at their loads, bumps over pads, M8 every 10 um, slew margin 20%
     - +129.6 placed
     - 0.0
     - +10.0 (flow, global route)
     - 0
     - 0 after 49.5 min
     - 
     - 
     - see ``top_route.rst``
   * - s11
     - top
     - ``signoff run`` on p8, stopped in ``drc`` once the rest had read
     - 
     - 
     - -14.0 (FF)
     - 
     - not finished
     - 
     - 
     - slew, clock slew and rail shorts pass; hold misses at FF on 173 endpoints; VDD drop 3.89% above ``u_kernel0``
   * - p8 ECO
     - top
     - ``make top-eco`` on p8's route
     - 
     - 
     - 
     - 
     - 1 (M2 spacing at ``u_kernel0``)
     - 
     - 733 added
     - wrote no database; the round stays out of the chain
   * - p9
     - top
     - p8 with rows cut at the SRAMs' north and south edges
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - stopped in detailed route for p10
   * - ci
     - both
     - ``.ci/run`` on a clean clone of ``1c84234``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every group passed in 1,165 s, with run p10 beside it
   * - p10
     - top
     - GDS: p8 with rows cut at the SRAMs' north and south edges, hold margin 40 ps
     - +133.2 placed
     - 0.0
     - +40.0 (flow, global route)
     - 0
     - 0 after 41 min
     - 1,324
     - 6,772 synthesized, 12,063 placed and routed
     - 3,822 hold buffers at the tree. See ``top_route.rst``
   * - s12
     - top
     - ``signoff run`` on p10 with s9's four pending rows, stopped after ``ir``
     - 
     - 
     - 
     - 
     - not run
     - 
     - 
     - every check it ran passed; each old pending row failed as unneeded; drop 1.39% (VDD), 0.89% (VSS)
   * - s13
     - top
     - whole ``signoff run --record`` on p10, ``signoff/pending`` empty
     - +36.2
     - 0.0
     - +3.9 (FF)
     - 
     - drc passes (282 of 1,407 windows, 51 min)
     - 1,324
     - 12,063 of the top's own
     - **SIGNOFF PASS dpd_top**: 30 checks passed; power 146.4 mW, drop 1.39% (VDD) and 0.89% (VSS). Excerpt in ``signoff_top_s13.txt``
   * - ci
     - both
     - ``.ci/run`` on a clean clone of ``ff75c62``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every group passed in 1,034 s
   * - n1
     - tile
     - GDS at the frozen outline 62.262 x 195.75 um, RTL of ``9a79964``, 70 ps input hold window
     - +2.07 (global route); -14.97 after the ECO round
     - -0.079
     - +8.7 (after ECO)
     - 0
     - 0 after 44 min
     - 6,669
     - 46,210 synthesized
     - 53.4% placed, 57.3% routed; 3,834 hold buffers (4.19%). Missed on the reset broadcast to pair 5, phase 1. See ``tile_outline.rst``
   * - c1
     - top
     - clock step on a copy of p10's placement: strip repeated every 40 um, alignment judged at SS and FF
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - alignment ended at -8.6 ps (SS), +55.0 ps (FF); 3,305 hold buffers at the tree. See ``top_clock.rst``
   * - c2
     - top
     - c1 with the alignment stopped where the two corners' gaps are equal and opposite, to global route
     - +0.05 (global route)
     - 0.0
     - 
     - 0
     - 
     - 
     - 
     - alignment -43.7 ps (SS), +35.4 ps (FF); 3,104 hold buffers at the tree. See ``top_clock.rst``
   * - n0
     - top
     - trial at the frozen outlines to global route, tile views from n1's global route
     - +144.1 placed, +15.5 (global route)
     - 0.0
     - 
     - 0
     - 
     - 
     - 
     - floorplan check passes (634.716 x 200.61 um, channel 4.266 um); hold buffers at the tree 2,978 with a 40 ps margin, 1,728 with 30 ps and 15 ps more at the tile pins
   * - e2
     - tile
     - second full ECO round on n1, setup margin 20 ps (taken out of the flow again)
     - -49.88
     - -0.485
     - +9.8
     - 
     - 0 after 45 min
     - 
     - 
     - worse than n1: the round's repair timed its new nets on wire load models (EST-0027). See ``tile_outline.rst``
   * - n2
     - top
     - GDS at the frozen outlines on tile n1's views, clock aligned at both corners, hold margin 30 ps (+15 ps at the tile pins), M3 strips at the SRAM pin edges
     - +131.5 placed, +4.89 (global route), +35.3 (final report)
     - 0.0
     - 
     - 0
     - 0 after 43 min
     - 
     - 
     - 59 min from synthesis at 8 threads; 1,755 hold buffers at the tree and 40 at global route (p10: 3,822 and 190)
   * - s14
     - tile
     - whole ``signoff run --record`` on n1, two rows pending
     - -14.97
     - -0.079
     - +10.6
     - 
     - drc passes
     - 6,669
     - 
     - **SIGNOFF OPEN dpd_tile**: 25 checks passed, ``goals`` among them (die 12,188 um2); slack and electrical open as listed; power 12.40 mW. Excerpt in ``signoff_tile_s14.txt``
   * - ci
     - both
     - ``.ci/run`` on a clean clone of ``e4707c2``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every group passed in 1,175 s, beside sign-off run s14
   * - s15
     - top
     - whole ``signoff run --record`` on n2 (``-D top_build=build/dpd_top_n2``)
     - +27.5
     - 0.0
     - +15.1 (FF)
     - 
     - drc passes (269 of 1,344 windows, 47 min)
     - 1,169
     - 6,772 synthesized, 9,885 placed and routed
     - **SIGNOFF OPEN dpd_top**: 29 checks passed, ``goals`` among them (die 127,330 um2); ``levels`` open since s14 is; drop 1.42% (VDD), 0.84% (VSS); power 146.85 mW; 1,795 hold buffers. Excerpt in ``signoff_top_s15.txt``
   * - ci
     - both
     - ``.ci/run`` on a clean clone of ``2e0d408``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every group passed in 998 s
   * - q1
     - tile
     - probe: the ECO round's repair on n1's routed tile with its wires taken up, a global route of the whole tile and the parasitics source ``detailed_routing`` (not routed)
     - +8.68 (repair estimate)
     - 0.0
     - +10.0
     - 
     - 
     - 
     - 
     - no EST-0027; 10 hold buffers where n1's round added 124. Two earlier forms failed: GRT estimates read under the SPEF (EST-0104) and the source set without a global route (RSZ-0074). See ``tile_outline.rst``
   * - n3
     - tile
     - GDS at the frozen outline with the reset and swap broadcasts built as trees before the placement's repair, and the ECO round timing new nets on global routes (flow ``34dc35f``)
     - +3.20 (global route); +0.52 routed; +24.52 after the ECO round
     - 0.0
     - +6.7 (after ECO)
     - 0
     - 0 after 45 min; ECO route 0
     - 6,669
     - 46,210 synthesized, 48,645 routed
     - 53.4% placed, 57.3% routed; 3,845 hold buffers (4.20%); 2 slew pins left on one net. See ``tile_outline.rst``
   * - c3
     - top
     - clock step with the strip's replica on a copy of n2's placement (tile views of n1), to detailed route
     - +4.99 (global route)
     - 0.0
     - 
     - 0
     - 0
     - 
     - 
     - gaps +5.3 ps (SS), +0.7 ps (FF) after the clock step with no delay cell; -5.3 and -8.2 ps on the global route; 1,795 hold buffers at the tree. See ``top_clock.rst``
   * - s16
     - tile
     - whole ``signoff run --record`` on n3, one row pending
     - +24.49
     - 0.0
     - +10.3
     - 
     - drc passes
     - 6,669
     - 
     - **SIGNOFF OPEN dpd_tile**: 26 checks passed, ``slack`` among them; ``electrical`` open on 2 slew pins of one net (348.6 and 323.9 ps); power 12.41 mW. Excerpt in ``signoff_tile_s16.txt``
   * - n4
     - top
     - GDS at the frozen outlines on tile n3's views, with the strip's replica and the alignment read again on global routes (flow ``b73ee07``)
     - +9.20 (global route), +32.41 (final report)
     - 0.0
     - 
     - 0
     - 0 after 41 min
     - 
     - 9,925 placed and routed
     - 1,803 hold buffers at the tree and 56 at global route; gaps +10.1 / +3.7 ps (SS / FF) after the clock step, -1.1 / -5.4 ps on the global route, no delay cell; 61 min from synthesis at 8 threads (synthesis at 4)
   * - s17
     - top
     - whole ``signoff run --record`` on n4
     - +26.4
     - 0.0
     - +23.7 (FF)
     - 
     - drc passes (269 of 1,344 windows, 51 min)
     - 1,175
     - 6,772 synthesized, 9,925 placed and routed
     - **SIGNOFF OPEN dpd_top**: 29 checks passed, ``goals`` among them (die 127,330 um2); ``levels`` open since s16 is; drop 1.47% (VDD, at the replica's first buffer), 0.84% (VSS); power 147.00 mW; 1,859 hold buffers. Excerpt in ``signoff_top_s17.txt``
   * - q2
     - tile
     - probe: the slew net of n3 (INVx1 ``_2520_`` to port buffer ``output327``) with its driver swapped to INVx3 and only its nets routed again, other wires kept
     - +26.53 (probe's extraction)
     - 0.0
     - +27.1 (SS)
     - 
     - at 2 threads stopped by its 40 min time-out; at 8 threads 0 violations after 23 min
     - 
     - 
     - no slew violator left (n3 read the same way: 348.6 and 323.9 ps, setup +25.20 ps); not in the flow yet. See ``tile_outline.rst``
   * - ci
     - both
     - ``.ci/run`` on a clean clone of ``cccbc5a``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every group passed in 1,250 s, beside probe q2 at 8 threads
   * - e3
     - tile
     - slew stage (``make tile-slew``, flow ``d793484``) on n3's ECO database, then the final report and GDS
     - +26.53 (stage's extraction)
     - 0.0
     - +27.12 (SS)
     - 
     - 0 after 27 min (2 nets routed again)
     - 6,669
     - 48,645 placed and routed
     - one net over 300 ps (``net326``, 348.6 ps): its driver ``_2520_`` INVx1 to INVx2, 214.7 ps on the same wires; no slew or capacitance violation left. See ``tile_outline.rst``
   * - c4
     - top
     - trial: the flow to global route with the alignment at the extracted scale (0.856), 4 threads
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - the hook read +42.8 ps (SS) and +22.0 ps (FF) and stopped openroad (signal 8 in ``dpl::Opendp::pointOffMacro``) at its first ``insert_buffer``: the session had no detailed placement yet. Fixed in the hook; trial stopped for run n5. See ``top_clock.rst``
   * - s18
     - tile
     - whole ``signoff run --record`` on e3, nothing pending
     - +25.96
     - 0.0
     - +10.3
     - 
     - drc passes
     - 6,669
     - 
     - **SIGNOFF PASS dpd_tile**: 27 checks passed, ``electrical`` among them; power 12.41 mW; 26 min at 6 cores. Excerpt in ``signoff_tile_s18.txt``
   * - n5
     - top
     - GDS at the frozen outlines on tile e3's views, with the alignment on global routes at the extracted scale (flow ``d793484``)
     - +9.07 (global route), +35.46 (final report)
     - 0.0
     - 
     - 0
     - 0 after 35 min
     - 
     - 
     - 2 delay buffers on the register side at global route (gaps -3.1 / -3.2 ps SS / FF on the scaled reading); routed gap -14.1 / -10.0 ps (n4 +33.4 / +16.3); 31 hold buffers at global route; 47 min from synthesis at 8 threads. See ``top_clock.rst``
   * - s19
     - top
     - ``signoff run --record`` on n5, stopped after 16 min to free its cores for the slew stage
     - +35.5
     - 0.0
     - 
     - 
     - not reached
     - 
     - 
     - ``electrical`` failed: 29 pins over 320 ps at SS (43 at FF, worst 331.1 / 343.4 ps), all loads of ``net2884`` (90 loads behind a BUFx10 from placement); every other check that ended passed
   * - e4
     - top
     - slew stage on n5's route (``make top-slew``, flow ``1924b04``), then the final report and GDS
     - +35.47 (stage's extraction)
     - 0.0
     - +53.35 (SS)
     - 
     - 0 after 3 router iterations (126 violations after the first pass)
     - 
     - 9,862 placed and routed
     - 3 drivers resized: ``place2888`` BUFx10 to BUFx24 (331.1 to 301.0 ps), ``place2912`` BUFx5 to BUFx6f (303.4 to 288.2 ps), ``place3511`` BUFx5 to BUFx24 on ``scan_en`` to 7 tiles (864.3 to 815.2 ps, which no limit judges); 37 min
   * - s20
     - top
     - whole ``signoff run --record`` on e4, nothing pending
     - +41.4
     - 0.0
     - +8.75 (FF)
     - 
     - drc passes (269 of 1,344 windows, 54 min)
     - 1,171
     - 6,772 synthesized, 9,862 placed and routed
     - **SIGNOFF PASS dpd_top**: 30 checks passed, ``levels`` and ``goals`` among them; drop 1.48% (VDD, at the replica's first buffer), 0.84% (VSS); power 147.00 mW; 1,802 hold buffers; 56 min at 14 cores. Excerpt in ``signoff_top_s20.txt``
   * - own
     - both
     - the own checks (``make own-targets-tile``, ``own-targets-top``, ``own-scan``, ``own-flat-timing``, ``own-skew``, ``own-power``, ``own-fourstate``, ``own-bad``) on e3 and e4 with s18's and s20's netlists and SPEF
     - +35.1 (flat, SS)
     - 
     - +2.8 (flat, FF)
     - 
     - 
     - 
     - 
     - every check passed: flat timing at SS and FF in both modes (28 min beside s20), skew 33.0 ps, idle-to-full 1.21%, scan, four-state, targets, every bad input failed. See ``own_checks.rst``
   * - r1
     - tile
     - ``signoff run --release`` on e3 (``--out build/signoff_release/dpd_tile``), beside r2 and the CI run
     - 
     - 
     - 
     - 
     - drc passes
     - 
     - 
     - **SIGNOFF PASS dpd_tile** at the release bars: 28 checks passed; mutant survivors 1, 3 and 91 within the bar; 33 min at 5 cores. Excerpt in ``release_tile_r1.txt``
   * - r2
     - top
     - ``signoff run --release`` on e4 (``--out build/signoff_release/dpd_top``), beside r1 and the CI run
     - 
     - 
     - 
     - 
     - drc passes (269 of 1,344 windows)
     - 
     - 
     - **SIGNOFF PASS dpd_top** at the release bars: 31 checks passed, ``levels`` on tile s18; 72 min at 8 cores. Excerpt in ``release_top_r2.txt``
   * - ci
     - both
     - ``.ci/run`` on a clean clone of ``1efeff5``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every group passed in 1,360 s, beside release runs r1 and r2
   * - m1
     - both
     - ``make signoff`` on a clean clone of ``4bf9c5c``, ``build/`` linked to the kept builds (tile e3, top e4)
     - +41.4 (top, SS)
     - 0.0
     - +8.75 (top, FF)
     - 
     - drc passes at both levels
     - 
     - 
     - every flow stage kept by its hash; **SIGNOFF PASS dpd_tile** (28 checks) and **SIGNOFF PASS dpd_top** (31 checks), every own check passed with the figures of row own, the hand-off views kept and checked; rc 0 in 13,406 s (3 h 43 min) beside runs n6, m2, v1, r3 and r4. Excerpt in ``make_signoff_m1.txt``
   * - n6
     - top
     - from the floorplan on e3's views with a 320 ps transition limit on every tile input pin (flow ``c400a83``), through the slew stage, final report and GDS
     - +32.64 (final report)
     - 0.0
     - +60.17 (SS, slew stage's extraction)
     - 0
     - 0
     - 
     - 9,885 placed and routed
     - placement's repair buffers ``scan_en`` (1 slew violation, 2 buffers); every tile input at most 198.7 ps at SS (e4: ``scan_en`` at 811.0 ps); the same two delay buffers at global route; 1,804 hold buffers (e4: 1,802); the slew stage finds no net over 300 ps and keeps the route; 77 min at 8 threads. See ``top_route.rst``
   * - v1
     - top
     - ``signoff run --record --only size,placement,parasitics,slack,constrained,exceptions,bench,power,routing`` on n6
     - +40.17
     - 0.0
     - +12.33 (FF)
     - 
     - 
     - 1,172
     - 
     - the top's row of ``signoff.csv`` (commit ``cf2a891``); 9 checks passed, not a sign-off; 9 min at 4 cores
   * - m2
     - both
     - ``make signoff`` on a clean clone of ``c400a83``, ``build/`` linked to a folder holding copies of e3 and n6
     - +40.17 (top, SS)
     - 0.0
     - +12.33 (top, FF)
     - 
     - drc passes at both levels (top: 269 of 1,344 windows)
     - 1,172 (top)
     - 
     - every flow stage kept by its hash; **SIGNOFF PASS dpd_tile** (28 checks) and **SIGNOFF PASS dpd_top** (31 checks, ``electrical`` now judging the tile pins' limit); every own check passed (flat: setup +35.1 ps at SS, hold +6.9 ps at FF); the hand-off views written from e3 and n6 and checked; rc 0 in 12,599 s (3 h 30 min) beside runs m1, v1, r3, r4 and a CI run; the hand-off: every view written again from e3 and n6 in about 10 minutes, each checked as written: 328 check lines passed, none failed. Excerpt in ``make_signoff_m2.txt``
   * - r3
     - top
     - ``signoff run --release`` on n6 from a clean clone of ``cf2a891`` (``--out build/signoff_release/dpd_top_r3``)
     - 
     - 
     - 
     - 
     - drc passes (269 of 1,344 windows)
     - 
     - 
     - **SIGNOFF PASS dpd_top** at the release bars: 31 checks passed, ``record`` against v1, ``levels`` on the tile's sign-off; 113 min at 5 cores beside m2. Excerpt in ``release_top_r3.txt``
   * - r4
     - tile
     - ``signoff run --release`` on e3 from a clean clone of ``cf2a891`` (``--out build/signoff_release/dpd_tile_r4``)
     - 
     - 
     - 
     - 
     - drc passes
     - 
     - 
     - **SIGNOFF PASS dpd_tile** at the release bars: 28 checks passed; mutant survivors 1, 3 and 91 within the bar; 56 min at 3 cores beside m2 and r3. Excerpt in ``release_tile_r4.txt``
   * - ci
     - both
     - ``.ci/run`` on a clean clone of ``a8b2fea``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every group passed in 1,223 s, beside m2 and r3
   * - e3, n6 (rebuilt)
     - both
     - ``make tile-final`` and ``make top-final`` from an empty ``build/`` on ``5648efa``, 8 threads
     - +25.96 (tile), +40.17 (top)
     - 0.0
     - +10.30 (tile, FF), +12.33 (top, FF)
     - 
     - 0 router violations at both levels
     - 6,669 (tile)
     - 
     - release 1.0 rebuilt with its recorded figures: tile flow 1 h 59 min (route 36 min, ECO round 41 min, slew stage 19 min), top flow 42 min (route 28 min); the tile's sign-off s21 repeats s18's slack, power and area exactly, and the top's timing run s22 m2's slack
   * - s21
     - tile
     - ``signoff run signoff/dpd_tile.toml`` on the rebuilt e3, 6 cores
     - +25.96
     - 0.0
     - +10.30 (FF)
     - 
     - drc passes
     - 6,669
     - 46,210 synthesized
     - **SIGNOFF PASS dpd_tile** (28 checks), 22 min at 6 cores beside the top's flow; the ``levels`` check of the top reads it
   * - s22
     - top
     - ``signoff run --only parasitics,slack,electrical,clocks,corners`` on the rebuilt n6
     - +40.17
     - 0.0
     - +12.33 (FF)
     - 
     - 
     - 
     - 
     - the ECO's start: 5 checks pass with release 1.0's figures
   * - b1
     - top 1.1
     - ``signoff run signoff/dpd_top_burst.toml --only lock,design,bench,coverage,mutants`` on the patched copy
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - bench 12 runs pass (the burst tests folded into release 1.0's runs), lines 97.8%, branches 97.6%, mutants 29 of 30 and 17 of 20 (``mutants.rst``); 15 min at 3 cores
   * - b2
     - top 1.1
     - ``make eco-final`` started on ``0a151cf`` (judge of ``9eaa1d6``, see ``eco_burst.rst``): the ECO of release 1.1 on the rebuilt n6, 8 threads
     - +31.62 (flow constraints)
     - 0.0
     - +11.51 (FF, ``trig_in``)
     - 
     - 0 router violations
     - 
     - 997 added, 301 removed
     - 88 changed endpoints and 54 new flops, 924 gates copied; no start cell moved or resized; ``trig_in`` loses about 1 ps of setup and hold; 44 min 44 s, and 1 min 41 s for the final report and GDS. See ``eco_burst.rst``
   * - b3
     - top 1.1
     - ``signoff run signoff/dpd_top_burst.toml --record`` with every check but ``drc``, on b2
     - +35.27
     - 0.0
     - +12.53 (FF)
     - 
     - 
     - 1,251
     - 10,581 placed and routed
     - 30 checks pass (``frozen``: 0 moved or resized, 997 added, 301 removed, 1,728 nets rerouted; drop 1.48% and 0.84%; 147.08 mW; clock slew 55.5 ps at TT); the row of ``dpd_top_burst`` in ``signoff.csv``; not a sign-off, since ``drc`` did not run; 10 min at 8 cores
   * - b4
     - top 1.1
     - ``signoff run signoff/dpd_top_burst.toml --only drc`` on b2 (``--out build/signoff_drc/dpd_top_burst``)
     - 
     - 
     - 
     - 
     - not finished
     - 
     - 
     - started beside b3 at 2 cores; release 1.0's top took 85 min for the same check in m2
   * - ci (1.1)
     - both
     - ``.ci/run`` on a clean clone of ``3a3a5b6``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every group passed in 827 s, release 1.1's function groups among them, beside b4 and the own checks
   * - b4 (end)
     - top 1.1
     - b4 as above
     - 
     - 
     - 
     - 
     - not judged
     - 
     - 
     - ended unfinished, about 40 min in, when the machine's runs were stopped; release 1.1's ``drc`` is judged in the runs below
   * - k1
     - top 1.1
     - ``scripts/clock_insertion.sh`` on b2 with b3's netlist and extraction, and on n6 with s22's
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - clock insertion at SS, TT and FF (``clock_insertion_k1.txt``): the top's ``clk`` registers 724.5 ps at SS (n6: 718.0 ps, the integration notes' earlier figure exactly), the tiles' clock pins 446.5 ps (445.6 ps); table in the integration notes
   * - r5
     - top 1.1
     - ``signoff run signoff/dpd_top_burst.toml --release`` on b2 from a clean clone of ``8c0a10c`` (``--out build/signoff_release/dpd_top_burst_r5``)
     - +35.27
     - 0.0
     - +12.53 (FF)
     - 
     - drc passes (269 of 1,344 windows)
     - 1,251
     - 10,581 placed and routed
     - **SIGNOFF PASS dpd_top_burst** at the release bars: 32 checks passed, ``record`` against b3, ``levels`` on s21, ``frozen`` and ``goals`` on the ECO's figures; mutant survivors 2, 92, 96 and 106 within the bar (``mutants.rst``); 47 min at 5 cores beside the tile flow of c1 and a CI run. Excerpt in ``release_top_burst_r5.txt``
   * - ci (1.1, 2)
     - both
     - ``.ci/run`` on a clean clone of ``8c0a10c``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every group passed in 905 s, beside r5 and the tile flow of c1
   * - c0
     - both
     - ``make signoff`` on a clean clone of ``70a0fd4`` with an empty ``build/``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - stopped after 10 s with rc 2: under ``make -j 3`` the jobserver reached the flow's make, which ran the tile's ``do-yosys`` beside ``do-yosys-canonicalize`` (no input yet); the own-check steps had no rule, since make searches no implicit rule for a phony target. Both fixed in ``8c0a10c`` (``flow/stage.sh`` takes the jobserver out of a stage's make; a static pattern rule)
   * - c1
     - both
     - ``make signoff`` on a clean clone of ``8c0a10c`` with an empty ``build/`` and an empty ``HOME``, 15 cores
     - +35.27 (top), +25.96 (tile)
     - 0.0
     - +12.53 (top, FF), +10.30 (tile, FF)
     - 
     - drc passes at both levels (top: 269 of 1,344 windows)
     - 1,251 (top), 6,669 (tile)
     - 
     - rc 0 in 162 min 49 s (2 h 43 min); every database equal to the earlier build's (tile e3 and top n6 and the ECO's b2: the same ``6_final.odb`` bytes); tile flow 67 min (route 19 min, ECO round 20 min, slew stage 10 min), **SIGNOFF PASS dpd_tile** (28 checks, 10 min at 6 cores beside the top's flow), top flow 21 min, ECO 37 min, **SIGNOFF PASS dpd_top_burst** (32 checks, 20 min at 12 cores, drc 20 min), every own check passed with b3's figures (flat: setup +35.1 ps at SS, hold +3.4 ps at FF; skew 33.0 ps; idle-to-full 1.19%; scan 38,468 flops), every bad input failed as expected, the hand-off's 328 check lines passed; beside r5 for its first 47 min. Excerpt in ``make_signoff_c1.txt``
   * - ci (1.1, 3)
     - both
     - ``.ci/run`` on a clean clone of ``ba82cdb``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every group passed in 675 s on an otherwise idle machine
   * - sv1
     - top 1.1
     - ``make survivors`` (``tests/survivors``): each survivor of release 1.1's mutants beside the unmodified module under random stimulus, 4 processes
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - passed in 76 s: 92, 96 and 106 never differ at the port's outputs over 8 seeds of 160 ms with legal resets (``request_write`` differs inside at 1,903,899 and 5,764,375 edges, ``PORT_LAUNCH`` never reached), 96 shows with short register resets (140 edges); survivor 2 never changes tile 3's clock gate in 8,000,000 cycles; both controls differ. Tile 7 hides the change of survivor 2 too, which corrected the record's list of tiles (``mutants.rst``)
   * - bc1
     - top 1.1
     - ``python3 scripts/bump_currents.py --ir build/signoff/dpd_top_burst/ir --sources signoff/dpd_top.power.toml`` on sign-off run b3's static drop analysis
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - PASS: the bumps carry 210.109 mA on VDD and 210.110 mA on VSS against a load of 210.110 mA (0.0002%); highest bump 12.06 mA (VDD, 30.54, 140 um) and 9.64 mA (VSS, 50.54, 80 um), west bumps together 64.80 and 67.96 mA; table in the integration notes. With the VDD bump at (30.54, 140) um taken out of the sources list it fails (800 feed squares in the run against 790, and 5.74% of the load missing)
   * - sp1
     - tile 1.2
     - ``make spare-tile`` (first version of ``flow/spare``): 65 full clusters, spare nets routed with every other wire held, 8 threads
     - +25.11 (stage)
     - 
     - +10.04 (FF, stage)
     - 
     - router: 0 violations after two rounds
     - 6,755
     - 49,425
     - 780 spares and ties (86.2 um2); 104 start nets rerouted (65 leaf nets, 39 held nets in the way); 14 min; two runs gave the same database. ``runs/spare.rst``
   * - t1
     - tile 1.2
     - ``signoff run signoff/dpd_tile_spare.toml --record`` on sp1
     - 
     - 
     - 
     - 
     - lvs, routing and drc fail
     - 
     - 
     - **SIGNOFF FAIL dpd_tile_spare**: 92 shorts of held wires through the spares' own metal (M1, and M2 over the flop), 58 corner-spacing and 93 line-end violations of new wires against held ones, 27 deck markers (M2.S.6, M3.S.6); 26 checks passed
   * - sp2
     - tile 1.2
     - ``make spare-tile`` on ``722fd54``: nets over the spares' metal routed again, then a clean-up pass of the router over the whole tile, 8 threads
     - +25.38 (stage)
     - 
     - +10.10 (FF, stage)
     - 
     - router: 0 violations (clean-up 61 to 0)
     - 6,755
     - 49,425
     - 781 start nets rerouted (65 leaf nets, 428 over the spares' metal, 11 in the way, 277 moved by the clean-up); no start cell moved, resized or removed; 26 min (route 23 min), final report and GDS 2 min. ``runs/spare.rst``
   * - t2
     - tile 1.2
     - ``signoff run signoff/dpd_tile_spare.toml --record -j 6`` on sp2
     - +25.38
     - 0.0
     - +10.10 (FF)
     - 
     - drc passes (36 of 140 windows)
     - 6,755
     - 49,425
     - **SIGNOFF PASS dpd_tile_spare**: 29 checks, ``frozen`` (clock tree but the 65 spare flops) and ``goals`` on the stage's figures, figures recorded in ``signoff.csv``; power 12.45 mW (s21: 12.41 mW); 11 min at 6 cores
   * - r6
     - tile 1.2
     - ``signoff run signoff/dpd_tile_spare.toml --release -j 6`` on sp2 from a clean clone of ``722fd54`` (``--out build/signoff_release/dpd_tile_spare_r6``)
     - +25.38
     - 0.0
     - +10.10 (FF)
     - 
     - drc passes
     - 6,755
     - 49,425
     - **SIGNOFF PASS dpd_tile_spare** at the release bars: 30 checks passed, ``record`` against t2; 15 min at 6 cores beside the top's stage. Excerpt in ``release_tile_spare_r6.txt``
   * - ci (1.2)
     - both
     - ``.ci/run`` on a clean clone of ``145a950``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every group passed in 708 s, beside the top's spare stage
   * - sp3
     - top 1.2
     - ``make spare-top`` on ``722fd54`` with the tile of sp2: 94 full and 42 small clusters, 8 threads
     - +34.34 (stage)
     - 
     - +11.63 (FF, stage)
     - 
     - router: 0 violations (four rounds, clean-up 59 to 0)
     - 1,375
     - 
     - 1,368 spares and ties (124.0 um2, 40 flops on 38 leaf nets); 354 start nets rerouted (38 leaf nets, 123 over the spares' metal, 15 in the way, 178 moved by the clean-up); no start cell moved, resized or removed; the tile's abstract unchanged; 44 min, final report and GDS 1.5 min. ``runs/spare.rst``
   * - u1
     - top 1.2
     - ``signoff run signoff/dpd_top_spare.toml --record -j 12`` on sp3
     - +34.35
     - 0.0
     - +11.63 (FF)
     - 
     - drc passes (269 of 1,344 windows)
     - 1,375
     - 
     - **SIGNOFF PASS dpd_top_spare**: 31 checks, ``levels`` on t2, ``frozen`` (clock tree but the 40 spare flops) and ``goals`` on the stage's figures, figures recorded in ``signoff.csv``; power 147.44 mW (b3: 147.08 mW); 20 min at 12 cores
   * - o1
     - both 1.2
     - own checks on sp2 and sp3 with u1's netlists and extraction (``SPARE_OWN``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - targets pass (tile 54.2% placed with the spares, top channels and layers), scan through all ten chains (38,468 flops; 65 spare flops of the tile and 40 of the top left out of the count), four-state reset, array skew 34.3 ps at SS and 24.5 ps at FF over 37,736 tile registers (b2: 33.0 and 24.1 ps over 37,216); ``own-bad-spare`` fails as it must (4,652 flops on the chains against 4,653 in the netlist). Flat timing **fails**: hold at FF in ``func`` is -1.74 ps at ``u_seq.start_stage[0]`` and -0.18 ps at ``u_seq.playing``, both from ``trig_in`` (b2: +3.4 ps), while setup at SS (+32.4 ps; b2 +35.1 ps), hold at SS (+26.3 ps), setup at FF (+197.8 ps) and shift mode pass. The path read out at FF: the input budget's reference clock arrives at 425.9 ps and the capture clock at 504.1 ps, with the same data path as sign-off's (data at 515.3 ps, required 517.0 ps); sign-off's hierarchical hold on it is +11.63 ps (u1). Idle-to-full power passes: 1.19% (b2: 1.19%)
   * - ci (1.2, 2)
     - both
     - ``.ci/run`` on a clean clone of ``aa2e8bf``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every group passed in 881 s, beside the top's release run r7 and the own checks o1
   * - r7
     - top 1.2
     - ``signoff run signoff/dpd_top_spare.toml --release -j 12`` on sp3 from a clean clone of ``aa2e8bf`` (``--out build/signoff_release/dpd_top_spare_r7``)
     - +34.35
     - 0.0
     - +11.63 (FF)
     - 
     - drc passes (269 of 1,344 windows)
     - 1,375
     - 
     - **SIGNOFF PASS dpd_top_spare** at the release bars: 32 checks passed, ``record`` against u1, ``levels`` on t2; 24 min at 12 cores beside CI and the own checks. Excerpt in ``release_top_spare_r7.txt``
   * - d1
     - top 1.2
     - flat ``sta`` at FF in ``func`` mode on b2 (with s21's tile) and on sp3 (with sp2's tile), the hold path into ``u_seq.start_stage[0]`` read out with its clock paths
     - 
     - 
     - +3.39 (b2), -1.74 (sp3)
     - 
     - 
     - 
     - 
     - The data path is the same (input 0 ps from the reference register, data at 514.76 and 515.27 ps; the reference registers' clocks at 425.63 and 425.90 ps). The capture clock comes 5.65 ps later on sp3 (498.44 against 504.09 ps), 4.90 ps of it on the wire of ``clknet_0_sequencer_clk`` to ``clkbuf_1_1_0_sequencer_clk`` (10.56 against 15.46 ps). The clean-up route of sp3 moved that net: its M4 run from 63.6 to 81.6 um at y = 97.3 um became a detour through M2 (2.29 um), M3 and M5 beside the spare cluster ``w06c4``, with 10 more V2 and 4 more V4 cuts. 178 nets moved so in sp3, clock root nets among them
   * - x1
     - top 1.2
     - trial: the clean-up route of ``flow/spare/clean.tcl`` on sp3's routed top (``routed.odb``) with the guides taken off the clock nets that the stage did not route (186), 7 threads
     - 
     - 
     - 
     - 
     - router: 59 violations to 10 after 8 iterations, then no fall; stopped
     - 
     - 
     - The router rips up no net without guides, so no clock net moved; the 10 left could not be mended without moving one
   * - x2
     - top 1.2
     - trial: as x1 with the guides taken off every net that the stage did not route (13,866), 7 threads
     - 
     - 
     - 
     - 
     - router: 59 violations to 11 after 8 iterations, then no fall; stopped
     - 
     - 
     - beside x1
   * - x3
     - top 1.2
     - trial: as x2, stopped after 8 iterations, with the kept nets of the violations left listed (commit ``052f84e``), 7 threads
     - 
     - 
     - 
     - 
     - router: 11 violations left
     - 
     - 
     - All 11 among kept nets and the supply wiring alone: M2 spacing of the root clock nets (``clknet_0_clk``, ``clknet_0_clk_regs``, ``clknet_0_reg_clk``, ``clknet_0_sequencer_clk``, ``delaynet_2_clk``, two nets of the clock alignment, and ``net2923`` beside ``delaynet_2_clk``) to the supply rails beside their drivers, and within the delay cell ``clock_route_align_delay_05339``. ``drt::check_drc`` finds none of them on the routed top before the clean-up, nor on b2, in boxes around each; no wire of the stage lies there and the kept wires are those of b2. Their report is the test input ``tests/spare/left.rpt``
   * - x4
     - tile 1.2
     - trial: the first try of the clean-up of commit ``052f84e`` on the tile's routed database of a stage run that was stopped after it (8 iterations, 8 threads)
     - 
     - 
     - 
     - 
     - router: 61 violations to 16
     - 
     - 
     - All 16 among untouched nets (13, clock nets of the tile's tree and delay nets of its clock alignment among them), the supply wiring and the tile's clock gate; none with a net that the stage routed
   * - sp4
     - tile 1.2
     - ``make spare-tile`` (in ``make signoff``, run m3) on ``7c914c6``: the clean-up route keeps every net that the stage did not route, 8 threads, beside another run's flows
     - +26.21 (stage)
     - 
     - +10.10 (FF, stage)
     - 
     - router: 0 violations of the stage; 16 left among untouched nets, the supply wiring and the clock gate (``records/clean_left.tsv``)
     - 6,755
     - 49,425
     - 780 spares and ties (86.2 um2), placed as in sp2; 760 start nets with a new wire encoding (65 leaf nets, 428 over the spares' metal, 11 in the way, 256 rewritten by the clean-up), of which 501 changed shape, none outside the first three causes (``spare_geometry_tile.txt``); no start cell moved, resized or removed; 35 min (route 32 min), final report and GDS 2 min. ``runs/spare.rst``
   * - t13
     - tile 1.2
     - ``signoff run signoff/dpd_tile_spare.toml --record -j 6`` on sp4, commit ``219e2c5`` (the first run of the step in m3 failed ``rebuilt`` alone: the committed frozen table was sp2's)
     - +26.21
     - 0.0
     - +10.10 (FF)
     - 
     - drc passes
     - 6,755
     - 49,425
     - **SIGNOFF PASS dpd_tile_spare**: 29 checks, ``frozen`` (823 nets rerouted within the goal of 825) and ``goals`` on the stage's figures, figures recorded in ``signoff.csv``; power 12.45 mW, IR drop 0.246%, clock skew 20.2 ps; 11 min at 6 cores beside the top's stage
   * - sp5
     - top 1.2
     - ``make spare-top`` (in ``make signoff``, run m3) on ``7c914c6`` with the tile of sp4, 8 threads, beside t13 and r8
     - +34.64 (stage)
     - 
     - +12.79 (FF, stage)
     - 
     - router: 0 violations of the stage (four rounds); 11 left among untouched nets and the supply wiring, those of x3
     - 1,375
     - 
     - 1,368 spares and ties (124.0 um2, 40 flops on 38 leaf nets), placed as in sp3; 246 start nets with a new wire encoding (38 leaf nets, 123 over the spares' metal, 15 in the way, 70 rewritten by the clean-up), of which 175 changed shape, none outside the first three causes (``spare_geometry_top.txt``); ``burst_clock_3_net``, let go in the third round, 45.95 um long before and 53.81 um after; no start cell moved, resized or removed; 51 min (route 50 min), final report and GDS 1.5 min
   * - u2
     - top 1.2
     - ``signoff run signoff/dpd_top_spare.toml --record -j 12`` on sp5, commit ``4078763``, beside the own checks and the hand-off
     - +34.64
     - 0.0
     - +12.79 (FF)
     - 
     - drc passes
     - 1,375
     - 
     - **SIGNOFF FAIL dpd_top_spare**: 30 checks passed, ``clocks`` fails: clock slew 60.042 ps at TT (at most 60) on 3 of 1,292 clock pins, ``u_seq.passes[8]`` and two more flops on ``burst_clock_3_net`` (u1: 55.3 ps); ``levels`` on t13, ``frozen`` 381 nets rerouted (goal 382); power 147.44 mW, IR drop 1.48%; figures written to ``signoff.csv``. Excerpt in ``signoff_top_spare_u2.txt``
   * - o2
     - both 1.2
     - own checks on sp4 and sp5 with t13's and u2's netlists and extraction (``SPARE_OWN``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every check passes: targets (tile 54.2% placed with the spares, 1.28% of its cell area; top channels and layers; SLVT 0%; hold buffers 4.15% of the tile's area), scan through all ten chains (38,468 flops, 65 and 40 spare flops left out of the count), four-state reset (18 samples, 0 unknown), array skew 34.3 ps at SS and 24.5 ps at FF over 37,736 registers, flat timing in ``func`` and ``shift`` (setup +32.4 ps at SS, hold +25.7 ps at SS, setup +197.4 ps at FF, hold **+3.6 ps at FF**; o1: -1.74 ps), idle-to-full power 1.19% (2.75 mW idle, 231.56 mW loaded); ``own-bad`` and ``own-bad-spare`` fail on their bad inputs as they must
   * - h2
     - both 1.2
     - ``make handoff`` on sp4 and sp5 (commit ``4078763``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - the views written from sp4 and sp5 and read back: 328 check lines pass, none fails
   * - bc2
     - top 1.2
     - ``python3 scripts/bump_currents.py --ir build/signoff/dpd_top_spare/ir --sources signoff/dpd_top.power.toml`` on u2
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - PASS: the bumps carry 210.632 mA on each rail against a load of 210.631 mA; highest bump 12.06 mA (VDD, 30.54, 140 um) and 9.64 mA (VSS, 50.54, 80 um), west bumps together 64.84 and 68.01 mA, as bc1 to 0.04 mA
   * - m3
     - both 1.2
     - ``make signoff`` in the kept build (c1's databases of 1.0 and 1.1, sp2 and sp3) on ``7c914c6``, after two starts on ``052f84e`` and ``b8089f3`` that were stopped (the first on a clean-up route that would not end on unmendable violations, the second on a script error in its closing line)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Rebuilt the tile's stage (sp4), the top's views and stage (sp5) and their final reports and GDS; its tile sign-off step failed ``rebuilt`` alone (the committed frozen table was sp2's), and it was stopped as its top sign-off step began, for the recording runs t13 and u2
   * - c5
     - both 1.2
     - ``make signoff`` on a clean clone of ``f793236`` with an empty ``build/`` and an empty ``HOME``, started 03:02 UTC at ``nice 10``, brought to ``b8089f3`` and ``7c914c6`` by ``git pull`` while the tile's and top's flows ran
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Stopped: the tile and top flows of 1.0 ran (tile route 40 min), but the tile spare stage's clean-up route was killed by the kernel (exit 137, out of memory) beside m3's, with the ECO of 1.1 running; the run was stopped by its process group at 05:47 UTC. Not run again
   * - ci (1.2, 3)
     - both
     - ``.ci/run`` on a clean clone of ``0593ed8``
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - every group passed in 806 s (``spare-markers-test`` among the quick checks), beside trial x5
   * - x5
     - top 1.2
     - trial: the top's stage of ``0593ed8`` in a scratch folder with ``route.py`` giving a let-go clock net its start guides after the global route, 8 threads
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Only ``burst_clock_3_net`` was a let-go clock net, in the fourth round; routed inside its start guides it came out 54.45 um long before the clean-up (sp5: 52.94 um, start 45.95 um), so the start guides do not bring it back. Stopped in the clean-up, since the trial had answered its question
