include = "signoff/kalij_dir.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/kalij_dir/base/1_2_yosys.v"
odb = "build/flow/results/asap7/kalij_dir/base/6_final.odb"
gds = "build/flow/results/asap7/kalij_dir/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kalij_dir_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kalij_dir_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["model/macros/fakeregfile_32x46.v"]
