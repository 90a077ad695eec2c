include = "signoff/core.limits.toml"
name = "$design-$variant"
design = "signoff/core.json"
patience = 4

[vars]
variant = "base-h1.5"
design = "core"

[files]
synth = "build/$design/synth/results/1_2_yosys.v"
odb = "build/$design/$variant/results/6_final.odb"
gds = "build/$design/$variant/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["tests/cases/core/constraints/core_func.sdc"]

[[mode]]
name = "debug"
sdc = ["tests/cases/core/constraints/${design}_debug.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tests/cases/core/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/core/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tests/cases/core/models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tests/cases/core/models/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram7_64x25"
model = ["tests/cases/core/models/fakeram7_64x25.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tests/cases/core/models/fakeram7_64x28.sv"]
