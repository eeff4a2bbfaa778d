# Transmit chain disable in metal only, on the routed top of release 1.2
#
# CTRL bits 11:8 (CHAIN_OFF) are four spare registers beside CTRL, loaded
# through spare multiplexers on CTRL's own write enable. Their copy at the
# start word is four spare registers on the clock of the packet parameters.
# Each branch register set stops its chain's readout start while the
# packet's bit is set, and the read multiplexer gains CHAIN_OFF in bits 11:8
# of CTRL and the new ID in bits 1:0. The nets that the change joins are
# named as synthesis named them in the base netlist; equivalence with the
# changed RTL's netlist proves every connection.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
read_sdc $::env(ECO_BASE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/eco.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# nets of the base netlist, found by their function (scripts/eco_nets.py)
source $::env(ECO_NETS)
set write_ctrl [eco::net $eco_nets(write_ctrl)]
set ctrl_read_n [eco::net $eco_nets(ctrl_read_n)]
set not_write [eco::net $eco_nets(not_write)]
set write [eco::net $eco_nets(write)]
set ctrl0 [eco::inst {u_regs.ctrl[0]$_DFFE_PP0P_}]
set address0 [eco::pin_net [eco::inst {u_apb.acc_addr[0]$_DFF_P_}] Q]
set packet [eco::inst {u_sequencer.pkt_gf$_DFF_PP0_}]
lassign [eco::place $ctrl0] ctrl_x ctrl_y
lassign [eco::place $packet] packet_x packet_y

# CTRL bits 11:8 and their copy at the start word
set copies {}
for {set bit 0} {$bit < 4} {incr bit} {
    set flop [eco::take sg13g2_sdfrbpq_1 $ctrl_x $ctrl_y]
    set select [eco::take sg13g2_mux2_1 $ctrl_x $ctrl_y]
    set chain_off($bit) [eco::drive $flop Q "eco_chain_off_$bit"]
    eco::attach $select A0 $chain_off($bit)
    eco::attach $select A1 [eco::pin_net [eco::inst "u_apb.acc_wdata\[[expr {8 + $bit}]\]\$_DFF_P_"] Q]
    eco::attach $select S $write_ctrl
    eco::attach $flop D [eco::drive $select X "eco_chain_off_next_$bit"]
    eco::attach $flop CLK [eco::leaf $ctrl0 {*}[eco::place $flop] 8]
    eco::attach $flop RESET_B [eco::pin_net $ctrl0 RESET_B]
    lappend copies $flop

    set copy [eco::take sg13g2_sdfrbpq_1 $packet_x $packet_y]
    set packet_off($bit) [eco::drive $copy Q "eco_packet_chain_off_$bit"]
    eco::attach $copy D $chain_off($bit)
    eco::attach $copy CLK [eco::leaf $packet {*}[eco::place $copy] 8]
    eco::attach $copy RESET_B [eco::pin_net $packet RESET_B]
    lappend copies $copy
}

# CTRL read-back: bit 8 + n gains CTRL selected, a read, and CHAIN_OFF n
set both [eco::take sg13g2_nor2_1 $ctrl_x $ctrl_y]
eco::attach $both A $ctrl_read_n
eco::attach $both B $write
set ctrl_read [eco::drive $both Y eco_ctrl_read]
for {set bit 0} {$bit < 4} {incr bit} {
    set flop [eco::inst "u_regs.acc_rdata\[[expr {8 + $bit}]\]\$_DFF_P_"]
    lassign [eco::place $flop] x y
    set term [eco::take sg13g2_a21oi_1 $x $y]
    set invert [eco::take sg13g2_inv_1 $x $y]
    eco::attach $term A1 $ctrl_read
    eco::attach $term A2 $chain_off($bit)
    eco::attach $term B1 [eco::pin_net $flop D]
    eco::attach $invert A [eco::drive $term Y "eco_read_ctrl_n_$bit"]
    eco::attach $flop D [eco::drive $invert Y "eco_read_ctrl_$bit"]
}

# ID 0x534D0002: bit 0 loses the ID select and bit 1 gains it. The select
# is the decode of address bits 9:1 at 0, from two nets of the base, with
# address bit 0 low.
set halves {}
foreach side {a b} {
    set net [eco::net $eco_nets(decode_$side)]
    if {$eco_nets(decode_${side}_inverted)} {
        set invert [eco::take sg13g2_inv_1 $ctrl_x $ctrl_y]
        eco::attach $invert A $net
        set net [eco::drive $invert Y "eco_id_decode_$side"]
    }
    lappend halves $net
}
set decode [eco::take sg13g2_nand2_1 $ctrl_x $ctrl_y]
eco::attach $decode A [lindex $halves 0]
eco::attach $decode B [lindex $halves 1]
set id_select [eco::take sg13g2_nor2_1 $ctrl_x $ctrl_y]
eco::attach $id_select A [eco::drive $decode Y eco_id_high_n]
eco::attach $id_select B $address0
set id_read [eco::drive $id_select Y eco_id_select]

set flop [eco::inst {u_regs.acc_rdata[0]$_DFF_P_}]
lassign [eco::place $flop] x y
set invert [eco::take sg13g2_inv_1 $x $y]
set clear [eco::take sg13g2_nor2_1 $x $y]
eco::attach $invert A [eco::pin_net $flop D]
eco::attach $clear A [eco::drive $invert Y eco_read_bit0_n]
eco::attach $clear B $id_read
eco::attach $flop D [eco::drive $clear Y eco_read_bit0]

set flop [eco::inst {u_regs.acc_rdata[1]$_DFF_P_}]
lassign [eco::place $flop] x y
set term [eco::take sg13g2_a21oi_1 $x $y]
set invert [eco::take sg13g2_inv_1 $x $y]
eco::attach $term A1 $id_read
eco::attach $term A2 $not_write
eco::attach $term B1 [eco::pin_net $flop D]
eco::attach $invert A [eco::drive $term Y eco_read_bit1_n]
eco::attach $flop D [eco::drive $invert Y eco_read_bit1]

# readout start of chain n held low while the packet's bit n is set, with
# repeaters on the run from the packet registers to each branch
for {set chain 0} {$chain < 4} {incr chain} {
    set flop [eco::inst "u_branch$chain.bc_rd_start\$_DFF_PP0_"]
    lassign [eco::place $flop] x y
    set invert [eco::take sg13g2_inv_1 $x $y]
    set gate [eco::take sg13g2_nor2_1 $x $y]
    eco::attach $invert A [eco::pin_net $flop D]
    eco::attach $gate A [eco::drive $invert Y "eco_read_start_n_$chain"]
    set repeaters [eco::repeat "eco_packet_chain_off_$chain" $gate B 500]
    eco::attach $flop D [eco::drive $gate Y "eco_read_start_$chain"]
    puts "eco: chain $chain readout start gated, $repeaters repeaters"
}

# new registers into the scan chains
foreach flop $copies {
    eco::stitch $flop
}

# nets loaded beyond the Liberty fanout limit get a spare buffer
eco::fanout 8

set ::eco_route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
eco::route
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

file mkdir $::env(RESULTS_DIR)
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_BASE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
