# APB bridge payload load in FINISH

# The bridge's 22 payload registers (address, direction and the nine write data bits that are kept) each hold
# through an AO32 mux. The mux's A1 input takes the hold select, an OR of the two state bits and the seen access
# phase, through a buffer tree, and its B1 input takes the inverted select through a second tree. The change
# makes the hold select low in FINISH (both state bits high):
#   hold = !(state[0] & state[1] | !(state[0] | state[1] | access_seen))
# with one spare AOI21 and one spare INV, put between the OR gate and the first buffer of the tree.

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc master_of { inst } {
  return [[$inst getMaster] getName]
}

# The mux of a register, behind any hold buffers on its D input
proc register_mux { inst } {
  set gate [net_driver [pin_net $inst D]]
  while { [string match {[BH][UB]*} [master_of $gate]] } {
    set gate [net_driver [pin_net $gate A]]
  }
  return $gate
}

proc expect_master { inst pattern what } {
  if { ![string match $pattern [master_of $inst]] } {
    error "$what is [$inst getName] ([master_of $inst]), not $pattern"
  }
}

# Registers by their RTL name, brackets unescaped
proc bridge_registers { pattern } {
  set found {}
  foreach inst [[block] getInsts] {
    if { [string match "u_apb_bridge.$pattern" [string map {\\ {}} [$inst getName]]] } {
      lappend found $inst
    }
  }
  return $found
}

proc bridge_register { name } {
  set found [bridge_registers "$name\$*"]
  if { [llength $found] != 1 } {
    error "[llength $found] registers are named u_apb_bridge.$name"
  }
  return [lindex $found 0]
}

# Follow the hold select from the address register's mux back through its buffers
set mux [register_mux [bridge_register {request_addr\[0\]}]]
expect_master $mux AO32x* "the mux of request_addr\[0\]"
set hold_net [pin_net $mux A1]
set root [net_driver $hold_net]
set tree_buffer ""
while { [string match BUF* [master_of $root]] } {
  set tree_buffer $root
  set hold_net [pin_net $root A]
  set root [net_driver $hold_net]
}
expect_master $root OR3x* "the gate of the hold select"
if { $tree_buffer eq "" } {
  error "the hold select [$hold_net getName] has no buffer between its gate and the muxes"
}
progress "hold select [$hold_net getName] from [$root getName], first buffer [$tree_buffer getName]"

# Every payload register must take the select from this one tree
set payload 0
foreach inst [bridge_registers {request_[awd][dr]*}] {
  set held_by [register_mux $inst]
  expect_master $held_by AO32x* "the mux of [$inst getName]"
  set select [net_driver [pin_net $held_by A1]]
  while { $select ne $tree_buffer && [string match BUF* [master_of $select]] } {
    set select [net_driver [pin_net $select A]]
  }
  if { $select ne $tree_buffer } {
    error "[$inst getName] holds through [$held_by getName], whose select does not come from [$tree_buffer getName]"
  }
  incr payload
}
progress "$payload payload registers hold through the select's tree"
if { $payload != 22 } {
  error "expected 22 payload registers, found $payload"
}

# Find the true state bits among the OR gate's inputs: each is an inverter on a state register's QN
foreach bit { 0 1 } {
  set qn [pin_net [bridge_register "state\\\[$bit\\\]"] QN]
  set state_net($bit) ""
  foreach pin { A B C } {
    set net [pin_net $root $pin]
    set gate [net_driver $net]
    if { [string match INV* [master_of $gate]] && [pin_net $gate A] eq $qn } {
      set state_net($bit) $net
    }
  }
  if { $state_net($bit) eq "" } {
    error "no input of [$root getName] is state\[$bit\]"
  }
  progress "state\[$bit\] is [$state_net($bit) getName]"
}

# Take the AOI21 nearest to the OR gate, and the inverter of its group, so that one tie net changes
set gate [eco_spare AOI21x1_ASAP7_75t_R [$root getName]]
regsub {_aoi21$} $gate _inv inverter
set inverter_inst [[block] findInst $inverter]
if { $inverter_inst eq "NULL" || [spare_in_use $inverter_inst] } {
  error "the inverter of $gate's group is missing or in use"
}

# idle_load = !(state[0] | state[1] | access_seen), from the old select
set idle_load [eco_net u_apb_bridge_idle_load]
eco_connect $inverter/A [$hold_net getName]
eco_connect $inverter/Y $idle_load

# hold = !(state[0] & state[1] | idle_load), into the first buffer of the tree
set hold [eco_net u_apb_bridge_payload_hold]
eco_connect $gate/A1 [$state_net(0) getName]
eco_connect $gate/A2 [$state_net(1) getName]
eco_connect $gate/B $idle_load
eco_connect $gate/Y $hold
eco_connect [$tree_buffer getName]/A $hold
