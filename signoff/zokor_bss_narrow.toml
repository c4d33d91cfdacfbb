include = ["signoff/zokor_bss.limits.toml", "signoff/zokor_bss.common.toml", "signoff/zokor_bss_narrow.sources.toml"]
name = "zokor_bss_narrow"

[files]
synth = "$build/flow/results/sky130hd/zokor_bss/narrow/1_2_yosys.v"
odb = "$build/flow/results/sky130hd/zokor_bss/narrow/6_final.odb"
gds = "$build/flow/results/sky130hd/zokor_bss/narrow/6_final.gds"

# FROZEN NETLIST
# The start is the base floorplan, the first database that holds the scan flops. Its pins are placed,
# so the east pins' edge and order can be compared, but not their shapes, which move with the east edge.
[frozen]
start = "$build/flow/results/sky130hd/zokor_bss/base/2_floorplan.odb"
keep = ["ports", "logic", "pin_order"]
reason = "the narrow outline re-places, repairs and re-routes the base netlist after scan insertion, and keeps its ports and the edge and order of its pins"
