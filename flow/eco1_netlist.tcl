# Revision 1 on the spares of release 1.2's top (eco/plan.rst). Synthesis of the patched RTL
# gives the new cones in cells that the clusters lack, so each cone is mapped by hand onto the
# clusters' gates, from signals that the top already has. The equivalence proof against the
# patched RTL's netlist and the bench on the layout's netlist judge the mapping.

# BASE SIGNALS
# Each is named by its driver in release 1.2's top, whose master is checked before any edit.
set eco_base_signals {
    out_stall_n      load_slew7929/Y                      BUFx16f_ASAP7_75t_R
    stall_q_n        {u_regs.stall_q$_DFF_P_/QN}          SDFHx1_ASAP7_75t_L
    core_in_reset    rebuffer37/Y                         INVx4_ASAP7_75t_R
    axi_in_reset     {u_axi_reset.leaf_q$_DFF_P_/QN}      SDFHx1_ASAP7_75t_R
    status_write_n   _057925_/Y                           OR5x1_ASAP7_75t_R
    wdata3_n         {u_regs.wdata_low_q[3]$_DFF_P_/QN}   SDFHx1_ASAP7_75t_R
    status_select_n  _057676_/Y                           OR4x1_ASAP7_75t_R
    id_select        _057690_/Y                           AND4x1_ASAP7_75t_L
    read_accept      _055352_/Y                           INVx2_ASAP7_75t_R
    rdata3_next      _057719_/Y                           AO32x1_ASAP7_75t_R
    rdata4_next_n    _057724_/Y                           OA331x1_ASAP7_75t_R
}

# NEW REGISTERS
# used spare flop, the RTL register it becomes, its clock
set eco_flops {
    spare_c001_flop0  u_regs.stall_held_q  core_clk
    spare_c000_flop0  u_regs.status_q[3]   axi_clk
}

# GATES
# Pins of used spares and their signals: a base signal or a new net. Inputs left out stay on
# their tie cells, such as B2 of each AOI22 on the cluster's tie-high.
set eco_pins {
    spare_c001_aoi0/A1   out_stall_n
    spare_c001_aoi0/A2   stall_q_n
    spare_c001_aoi0/B1   core_in_reset
    spare_c001_aoi0/Y    eco1_stall_held_next
    spare_c001_flop0/D   eco1_stall_held_next
    spare_c001_flop0/QN  eco1_stall_held_n

    spare_c000_inv0/A    eco1_stalled_n
    spare_c000_inv0/Y    eco1_stalled
    spare_c000_oai0/A1   status_write_n
    spare_c000_oai0/A2   wdata3_n
    spare_c000_oai0/B    eco1_stalled
    spare_c000_oai0/Y    eco1_stalled_kept_n
    spare_c000_aoi0/A1   eco1_stalled_kept_n
    spare_c000_aoi0/A2   eco1_stall_held_n
    spare_c000_aoi0/B1   axi_in_reset
    spare_c000_aoi0/Y    eco1_stalled_next
    spare_c000_flop0/D   eco1_stalled_next
    spare_c000_flop0/QN  eco1_stalled_n

    spare_c000_nor0/A    status_select_n
    spare_c000_nor0/B    eco1_stalled_n
    spare_c000_nor0/Y    eco1_stalled_read
    spare_c000_nand0/A   read_accept
    spare_c000_nand0/B   eco1_stalled_read
    spare_c000_nand0/Y   eco1_rdata3_set_n
    spare_c000_inv1/A    rdata3_next
    spare_c000_inv1/Y    eco1_rdata3_next_n
    spare_c000_nand1/A   eco1_rdata3_next_n
    spare_c000_nand1/B   eco1_rdata3_set_n
    spare_c000_nand1/Y   eco1_rdata3_d
    {u_regs.s_axi_rdata[3]$_DFFE_PP_/D}  eco1_rdata3_d

    spare_c001_nand0/A   read_accept
    spare_c001_nand0/B   id_select
    spare_c001_nand0/Y   eco1_rdata4_set_n
    spare_c001_nand1/A   rdata4_next_n
    spare_c001_nand1/B   eco1_rdata4_set_n
    spare_c001_nand1/Y   eco1_rdata4_d
    {u_regs.s_axi_rdata[4]$_DFFE_PP_/D}  eco1_rdata4_d
}
