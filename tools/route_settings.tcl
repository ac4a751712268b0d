# ==============================================================================
# route_settings.tcl
# Router settings for the top after legal placement
# ==============================================================================

# The router's repairs also buffer nets against crosstalk from their
# neighbours, which no sign-off limit asks for. On the top's first global
# route they put 410 buffers on 235 nets, mostly into and over the
# partitions, and the incremental route then overflowed (GRT-0232). The
# setting is kept in the database, so the later stages keep it.
set_signoff_parts -noise_cures 0

# The clock tree step's repair took out the buffer of presetn, which the
# sign-off port check wants at every port that switches.
set_opt_config -keep_port_buffers 1

# Keeps nets on a range of routing layers in global and detailed routing;
# ways into pins may leave it.
proc keep_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Holds nets to a greatest length of wire in microns, one value a net, in
# global and detailed routing; such nets are routed first.
proc keep_within_length {lengths} {
    dict for {name length} $lengths {
        set net [get_nets -quiet $name]
        if {[llength $net] != 1} {
            error "keep_within_length: no single net $name"
        }
        set_net_routing -max_length [format %.1f $length] $net
    }
}

# Drops the length holds of keep_within_length from the named nets.
proc free_length {names} {
    foreach name $names {
        set_net_routing -reset [get_nets $name]
    }
}
