# Committed hand-off views against the ones that make handoff builds

[[rebuilt]]
committed = "handoff/ussela_pnt.lef"
built = "build/handoff/ussela_pnt.lef"

[[rebuilt]]
committed = "handoff/ussela_pnt_SS.lib"
built = "build/handoff/ussela_pnt_SS.lib"

[[rebuilt]]
committed = "handoff/ussela_pnt_TT.lib"
built = "build/handoff/ussela_pnt_TT.lib"

[[rebuilt]]
committed = "handoff/ussela_pnt_FF.lib"
built = "build/handoff/ussela_pnt_FF.lib"

[[rebuilt]]
committed = "handoff/ussela_pnt_late_SS.lib"
built = "build/handoff/ussela_pnt_late_SS.lib"

[[rebuilt]]
committed = "handoff/ussela_pnt_late_TT.lib"
built = "build/handoff/ussela_pnt_late_TT.lib"

[[rebuilt]]
committed = "handoff/ussela_pnt_late_FF.lib"
built = "build/handoff/ussela_pnt_late_FF.lib"

[[rebuilt]]
committed = "handoff/ussela_pnt_early_SS.lib"
built = "build/handoff/ussela_pnt_early_SS.lib"

[[rebuilt]]
committed = "handoff/ussela_pnt_early_TT.lib"
built = "build/handoff/ussela_pnt_early_TT.lib"

[[rebuilt]]
committed = "handoff/ussela_pnt_early_FF.lib"
built = "build/handoff/ussela_pnt_early_FF.lib"
