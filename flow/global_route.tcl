source [file join [file dirname [info script]] padding.tcl]

# LAYER ADJUSTMENT
# At 0.1 on every layer global routing of the base found no overflow, but
# the detailed router met 22,550 met1 and 6,492 met2 shorts in its third
# pass, since the guides filled met1 and met2 beyond what the cell pins and
# rails leave. These values reserve more of the two lower layers and still
# route globally without overflow (0.45 and 0.35 overflowed on 296 edges).
# This is set here, after placement, because the placer reads the value too.
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3-met4 0.1
