include = "signoff/table_group.limits.toml"
design = "designs/table_group.json"

[files]
synth = "build/table_group/1_synth.v"
odb = "build/table_group/6_final.odb"
gds = "build/table_group/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/table_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/table_group.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
