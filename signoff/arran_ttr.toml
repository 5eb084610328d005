include = "signoff/arran_ttr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/arran_ttr/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/arran_ttr/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/arran_ttr/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Own checks, each planted with a fault that it must catch
[[fault]]
name = "ring_macro_flipped"
build = "openroad -no_init -exit tests/faults/flip_macro.tcl"
command = "make check-plan"
says = "planned MX"
needs = ["build/flow/results/ihp-sg13g2/arran_ttr/base/3_place.odb"]

[[fault]]
name = "topmetal2_line_too_close"
build = "openroad -no_init -exit tests/faults/tm2_close.tcl"
command = "make check-tm2"
says = "um apart over a run of"
needs = ["build/flow/results/ihp-sg13g2/arran_ttr/base/3_place.odb"]
