# An SDC object that matches nothing is an error here, not a warning, so that
# a renamed port or cell stops the flow.
rename sta::sta_warn sta::sta_warn_default
proc sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    error "STA-$id $message"
  }
  sta::sta_warn_default $id $message
}
read_sdc $::env(FLOW_ROOT)/constraints/flow.sdc
rename sta::sta_warn {}
rename sta::sta_warn_default sta::sta_warn

source $::env(SET_RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
