# ------------------------------------------------------------------
# settings.tcl
# Revision 2 ECO settings and netlist change
# ------------------------------------------------------------------
# Plain Tcl, sourced after flow/settings.tcl, whose build_dir is then the
# ECO's own folder.

# ------------------------------------------------------------------
# Start
# ------------------------------------------------------------------
# Release 1.1's final layout, as make rebuilds it. The DEF that the loaded
# database writes must have this SHA-256, which is that of release 1.1's
# final.def.
set eco_start_dir    build/gnss_acq
if {[info exists ::env(ECO_START_DIR)]} {
  set eco_start_dir $::env(ECO_START_DIR)
}
set eco_start_sha256 4aedcd8ea391fd4b0fb30f755380c13bbef4b1a511210bab6dd8d1ba809a9d9c

# ------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------
# Each gate: name, spare kind, inputs as pin and signal, output signal.
# A signal is Q:REGISTER (the register's output net), D:REGISTER (the net
# on the register's D input before the change), tie (the spare's own tie
# net, left in place) or a new net named eco_SIGNAL. Registers are named
# as in the RTL. Gates are listed so that each new net is driven before it
# is read, and each gate takes the nearest free spare of its kind to the
# pins that it joins.
#
# Q of the front end is conjugated ahead of its port register. ID bit 0
# clears and bit 1 sets when the response is an ID read, that is in
# state CSR (3'b010) with offset 0: id_read = ~state[2] & state[1] &
# ~state[0] & (access_addr[5:0] == 0).
set eco_gates {
  fe_q_sign     inv   {A D:u_fe_decim.data_q[1]}                                   fe_q_sign_n
  addr_low      nor2  {A Q:u_host_if.u_host_regs.access_addr[0] B Q:u_host_if.u_host_regs.access_addr[1]}  addr_10_zero
  addr_mid      nor2  {A Q:u_host_if.u_host_regs.access_addr[2] B Q:u_host_if.u_host_regs.access_addr[3]}  addr_32_zero
  addr_high     nor2  {A Q:u_host_if.u_host_regs.access_addr[4] B Q:u_host_if.u_host_regs.access_addr[5]}  addr_54_zero
  state_ends    nor2  {A Q:u_host_if.u_host_regs.state[2] B Q:u_host_if.u_host_regs.state[0]}            state_20_zero
  addr_lower    nand2 {A addr_10_zero B addr_32_zero}                               addr_30_nonzero
  addr_upper    nand2 {A addr_54_zero B state_20_zero}                              upper_nonzero
  id_offset     nor2  {A addr_30_nonzero B upper_nonzero}                           id_offset_zero
  id_read_gate  nand2 {A id_offset_zero B Q:u_host_if.u_host_regs.state[1]}         id_read_n
  id_read_inv   inv   {A id_read_n}                                                 id_read
  id_bit0       mux2  {A0 D:u_host_if.u_host_regs.response_data[0] A1 tie S id_read} id_bit0
  id_bit1_inv   inv   {A D:u_host_if.u_host_regs.response_data[1]}                  id_bit1_old_n
  id_bit1       nand2 {A id_bit1_old_n B id_read_n}                                 id_bit1
}

# Registers whose D input moves to a new net
set eco_loads {
  u_fe_decim.data_q[1]                    fe_q_sign_n
  u_host_if.u_host_regs.response_data[0]  id_bit0
  u_host_if.u_host_regs.response_data[1]  id_bit1
}

# Pins of each spare kind: inputs, then the output
set eco_kind_pins {
  inv   {{A} Y}
  nand2 {{A B} Y}
  nor2  {{A B} Y}
  mux2  {{A0 A1 S} X}
}

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------
# The touched nets are routed in a session in which every other net is
# held as special wiring, so that the router moves nothing else. Metal1
# carries pins only; the new wires take Metal2 to Metal4, below the Metal5
# straps over the SRAMs and the TopMetal1 supply pins.
set eco_route_layers Metal2-Metal5
set eco_threads      8
if {[info exists ::env(THREADS)]} {
  set eco_threads $::env(THREADS)
}
