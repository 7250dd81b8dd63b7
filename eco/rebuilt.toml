# Release 1.3's committed hand-off views against the ones that make builds
# from the ECO's database

[[rebuilt]]
committed = "handoff/release_1_3/ussela_pnt.lef"
built = "$eco/handoff/ussela_pnt.lef"

[[rebuilt]]
committed = "handoff/release_1_3/ussela_pnt_SS.lib"
built = "$eco/handoff/ussela_pnt_SS.lib"

[[rebuilt]]
committed = "handoff/release_1_3/ussela_pnt_TT.lib"
built = "$eco/handoff/ussela_pnt_TT.lib"

[[rebuilt]]
committed = "handoff/release_1_3/ussela_pnt_FF.lib"
built = "$eco/handoff/ussela_pnt_FF.lib"

[[rebuilt]]
committed = "handoff/release_1_3/ussela_pnt_late_SS.lib"
built = "$eco/handoff/ussela_pnt_late_SS.lib"

[[rebuilt]]
committed = "handoff/release_1_3/ussela_pnt_late_TT.lib"
built = "$eco/handoff/ussela_pnt_late_TT.lib"

[[rebuilt]]
committed = "handoff/release_1_3/ussela_pnt_late_FF.lib"
built = "$eco/handoff/ussela_pnt_late_FF.lib"

[[rebuilt]]
committed = "handoff/release_1_3/ussela_pnt_early_SS.lib"
built = "$eco/handoff/ussela_pnt_early_SS.lib"

[[rebuilt]]
committed = "handoff/release_1_3/ussela_pnt_early_TT.lib"
built = "$eco/handoff/ussela_pnt_early_TT.lib"

[[rebuilt]]
committed = "handoff/release_1_3/ussela_pnt_early_FF.lib"
built = "$eco/handoff/ussela_pnt_early_FF.lib"
