# Planted faults of release 1.3's own checks

# The new case of the patched bench on release 1.2's RTL
[[fault]]
name = "release_1_2_rtl"
build = "cp rtl/csr_registers.sv rtl/ussela_pnt.sv build/eco_source/rtl/"
fails = "bench"

# Base check, on release 1.2's rebuilt DEF with one cell a site further east
[[fault]]
name = "base_cell_moved"
build = "python3 tests/faults/base_cell_moved.py build/flow/6_final.def build/flow/moved.def && mv build/flow/moved.def build/flow/6_final.def"
command = "python3 scripts/base_check.py build/flow/6_final.def eco/release_1_2.def.sha256"
says = "FAIL base_check"
needs = ["build/flow/6_final.def"]

# Mask report, on the ECO's GDS with one shape added on the active layer
[[fault]]
name = "mask_base_layer"
build = "python3 tests/faults/mask_base_layer.py build/eco/flow/6_final.gds build/eco/flow/fault.gds && mv build/eco/flow/fault.gds build/eco/flow/6_final.gds"
command = "python3 scripts/mask_report.py build/flow/6_final.gds build/flow/6_final.def build/eco/flow/6_final.gds build/eco/flow/6_final.def build/eco/flow/mask_fault.txt"
says = "FAIL mask_report: base layers changed"
needs = ["build/flow/6_final.gds", "build/flow/6_final.def", "build/eco/flow/6_final.gds", "build/eco/flow/6_final.def"]

# Spare check, on the ECO's database with one more load moved onto a used
# spare's output
[[fault]]
name = "spare_unlisted_connection"
build = "openroad -no_init -no_splash -exit -threads 2 tests/faults/spare_unlisted_connection.tcl"
command = "SPARE_ODB=build/eco/flow/6_final.odb SPARE_REFERENCE=build/flow/4_scan.odb SPARE_CHANGES=build/eco/flow/changes.txt openroad -no_init -no_splash -exit -threads 2 scripts/spare_check.tcl"
says = "and the list does not connect it there"
needs = ["build/eco/flow/6_final.odb", "build/eco/flow/changes.txt", "build/flow/4_scan.odb", "build/flow/scan_chains.txt"]
