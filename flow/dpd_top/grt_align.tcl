# dpd_top before global routing: the tiles' branch aligned with the top's
# registers again, on global routes
#
# The clock step aligns the two on the placement estimate. With the strip's
# replica the two branches track across corners, but the global routes put
# the top's registers later than that estimate did: in trial c3 (the clock
# step on run n2's placement) the tiles' registers stood +5.3 ps (SS) and
# +0.7 ps (FF) from the top's after the clock step, and -23.3 ps and
# -19.6 ps on the global routes. In run n2 the global-route figure at SS
# (-76.1 ps) came within 0.1 ps of the routed one. So the whole block is
# routed globally here, the gaps are read at both corners on those routes,
# and the early side is delayed at its root, one buffer a round, until both
# are within 10 ps; the flow's own global route and repairs follow.

source [file join [file dirname [info script]] clock_procs.tcl]

# Port budgets count from the registers' mean arrival, so the SDC is read
# again, as in the clock step.
set ::clock_tree_built 1
read_sdc $::env(DPD_TOP_SDC)
set_propagated_clock [all_clocks]

proc dpd_grt_update {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Routed and extracted, the top's side of both branches came out shorter
# than this reading, by one ratio at both corners and on both branches: in
# run n4 the tiles' clock pins went from 526.3 to 449.2 ps (SS) and from
# 340.1 to 290.7 ps (FF), the top's registers from 788.0 to 676.4 ps and
# from 508.7 to 437.6 ps (0.854 to 0.860). The tiles' own tree (260.6 and
# 163.2 ps, from their views) does not shrink, so the two sides aligned here
# within 6 ps ended 33.4 ps (SS) and 16.3 ps (FF) apart, the registers
# leading, and flat timing missed setup at SS by 19.7 ps on input paths to
# the top's registers, whose budgets count from the mean arrival of all
# registers. The tree is therefore compared at this estimate's scale.
set ::dpd_grt_to_extracted 0.856

# insert_buffer legalizes each new buffer with the detailed placer, which
# this session has not yet set up: the first delay buffer of trial c4 stopped
# openroad with signal 8 in dpl::Opendp::pointOffMacro. A detailed placement
# of the legal tree sets it up and moves nothing.
detailed_placement

global_route -congestion_report_file [file join $::env(REPORTS_DIR) congestion_align.rpt]
estimate_parasitics -global_routing
dpd_align_tiles 10.0 clock_route_align dpd_grt_update $::dpd_grt_to_extracted

# The flow's own global route then routes every net again. While it does,
# the estimator warns of missing routes (EST-0026, a thousand in trial c3)
# on nets whose route is being replaced; the flow estimates every net again
# once that route is done. The trial's slack after the flow's repairs was
# +4.99 ps, against +4.46 ps without this step.
