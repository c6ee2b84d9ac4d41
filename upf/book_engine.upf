# Book engine power intent for the RTL
upf_version 2.1

# Supply ports and nets
create_supply_port VDD
create_supply_port VDD_L1
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_L1
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_L1 -ports VDD_L1
connect_supply_net VSS -ports VSS

# Supply sets, with VSS shared
create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_LANE1 -function {power VDD_L1} -function {ground VSS}

# Power domains
create_power_domain PD_AON -elements {.}
create_power_domain PD_LANE1 -elements {u_lane1}
associate_supply_set SS_AON -handle PD_AON.primary
associate_supply_set SS_LANE1 -handle PD_LANE1.primary

# Supply states. The chip switches VDD_L1 outside the block, so it has no switch here.
add_power_state SS_AON -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}}
add_power_state SS_LANE1 -state ON {-supply_expr {power == `{FULL_ON, 0.7} && ground == `{FULL_ON, 0.0}}} \
    -state OFF {-supply_expr {power == `{OFF} && ground == `{FULL_ON, 0.0}}}

# Domain states
add_power_state PD_AON -state ON {-logic_expr {SS_AON == ON}}
add_power_state PD_LANE1 -state ON {-logic_expr {SS_LANE1 == ON}} \
    -state OFF {-logic_expr {SS_LANE1 == OFF}}

# Isolate every lane 1 output to 0 with the clamps placed in the RTL. Each iso_clamp holds one
# AND2x2_ASAP7_75t_R a bit, enabled by the inverse of iso_lane1 from power_control, and is powered from SS_AON.
set_isolation iso_lane1 -domain PD_LANE1 -applies_to outputs -clamp_value 0 \
    -isolation_signal u_power_control/iso_lane1 -isolation_sense high \
    -location parent -isolation_supply_set SS_AON \
    -instance {
        {u_lane1_clamp_event_valid u_lane1/event_valid}
        {u_lane1_clamp_event_data u_lane1/event_data}
        {u_lane1_clamp_event_user u_lane1/event_user}
        {u_lane1_clamp_reg_rdata u_lane1/reg_rdata}
        {u_lane1_clamp_ingress_tready u_lane1/ingress_tready}
        {u_lane1_clamp_req_valid u_lane1/req_valid}
        {u_lane1_clamp_req_data u_lane1/req_data}
        {u_lane1_clamp_snap_ready u_lane1/snap_ready}
        {u_lane1_clamp_drained u_lane1/drained}
        {u_lane1_clamp_sweep_done u_lane1/sweep_done}
    }
# The scan-out clamp (u_lane1_clamp_scan_out) closes with the others. Its input is tied in the RTL and
# reaches the lane 1 chain ends only once the chains are stitched, so it names no lane 1 port here.
use_interface_cell lane1_clamp -strategy iso_lane1 -domain PD_LANE1 -lib_cells {AND2x2_ASAP7_75t_R}

# Leave out level shifters, since both rails are at the same voltage.
set_level_shifter no_shift_lane1 -domain PD_LANE1 -applies_to both -no_shift
