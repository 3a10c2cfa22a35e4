# REGISTERS
set request [register {u_noc_ports.flush_request$_DFFE_PP_}]
set acknowledge_core [register {u_noc_ports.u_acknowledge_sync.sync_stage2$_DFF_P_}]
set core_reset [register {u_core_reset_sync.u_sync.sync_stage2$_DFF_P_}]

# OLD NEXT STATE
release_input $request D

# FLUSH PENDING REGISTER
# The name is the one that synthesis of the v1.1 RTL gives the register.
# It shares the clock leaf and scan enable of flush_request and goes just
# ahead of it on the same scan chain.
set pending [add_cell {u_noc_ports.flush_pending$_DFF_P_} SDFHx1_ASAP7_75t_R $request]
connect $pending CLK [pin_net $request CLK]
connect $pending SE [pin_net $request SE]
connect $pending SI [pin_net $request SI]
set pending_n [new_net eco1_flush_pending_n]
connect $pending QN $pending_n
connect $request SI $pending_n

# NEXT STATE
# The reset synchronizer holds the synchronized active-low reset, so
# rst_core is its inverted value.

# flush_request_next = rst_core | (!acknowledge_core & (flush_request | flush_pending))
set request_held [add_gate eco1_flush_request_held NAND2x1_ASAP7_75t_R $request [list \
  A [signal $request inverted $request] \
  B $pending_n]]
set request_next [add_gate eco1_flush_request_next AO21x1_ASAP7_75t_R $request [list \
  A1 [signal $acknowledge_core inverted $request] \
  A2 $request_held \
  B [signal $core_reset inverted $request]]]
connect $request D $request_next

# flush_pending_next = acknowledge_core & (flush_pending | rst_core)
set pending_next [add_gate eco1_flush_pending_next AOI21x1_ASAP7_75t_R $pending [list \
  A1 $pending_n \
  A2 [signal $core_reset true $pending] \
  B [signal $acknowledge_core inverted $pending]]]
connect $pending D $pending_next

# CORE FLUSH
# Both FIFOs' core sides are held by a gate that joins the inverted request
# and acknowledge. The pending reset joins the acknowledge there, so the
# hold does not drop in the cycle between the acknowledge's fall and the
# new request.
set request_n [pin_net $request QN]
set acknowledge_n [pin_net $acknowledge_core QN]
set hold_gate NULL
foreach iterm [$request_n getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $request || ![$iterm isInputSignal]} {
    continue
  }
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && [$other getNet] eq $acknowledge_n} {
      set hold_gate $inst
      set hold_pin [[$other getMTerm] getName]
    }
  }
}
if {$hold_gate eq "NULL"} {
  error "no gate joins flush_request and the acknowledge"
}
set hold_acknowledge [add_gate eco1_flush_hold_acknowledge AND2x2_ASAP7_75t_R $hold_gate [list \
  A $acknowledge_n \
  B $pending_n]]
connect $hold_gate $hold_pin $hold_acknowledge

# HEAD STALE
# A head that a NoC reset drops during the flush is not marked stale, so
# head_stale_next = old_next & !(rst_noc & noc_flush), with
# noc_flush = core_reset_noc | flush_acknowledge.
set stale [register {u_noc_ports.head_stale$_DFFE_PP_}]
set core_reset_noc [register {u_noc_ports.u_core_reset_sync.sync_stage2$_DFF_P_}]
set acknowledge [register {u_noc_ports.flush_acknowledge$_DFF_P_}]
set noc_reset [register {u_noc_reset_sync.u_sync.sync_stage2$_DFF_P_}]
set stale_kept [add_gate eco1_head_stale_kept OAI21x1_ASAP7_75t_R $stale [list \
  A1 [signal $core_reset_noc true $stale] \
  A2 [signal $acknowledge true $stale] \
  B [signal $noc_reset inverted $stale]]]
set stale_next [add_gate eco1_head_stale_next AND2x2_ASAP7_75t_R $stale [list \
  A [pin_net $stale D] \
  B $stale_kept]]
connect $stale D $stale_next

# TIMED PINS
# The FIFO holds are timed with the whole block, as they end on many registers.
foreach {inst pin} [list $request D $request SI $pending D $pending SI $stale D] {
  lappend endpoints [$inst getName]/$pin
}
