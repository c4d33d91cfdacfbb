include = ["signoff/zokor_bss.limits.toml", "signoff/zokor_bss.common.toml", "signoff/zokor_bss.sources.toml"]

[files]
synth = "$build/flow/results/sky130hd/zokor_bss/base/1_2_yosys.v"
odb = "$build/flow/results/sky130hd/zokor_bss/base/6_final.odb"
gds = "$build/flow/results/sky130hd/zokor_bss/base/6_final.gds"
