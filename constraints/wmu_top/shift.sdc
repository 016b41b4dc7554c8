# Top: scan shift, the 250 MHz tester clock in four phases a quarter period apart
create_clock -name scan_clk_p0 -period 4000 -waveform {0 2000} [get_ports scan_clk_p0]
create_clock -name scan_clk_p1 -period 4000 -waveform {1000 3000} [get_ports scan_clk_p1]
create_clock -name scan_clk_p2 -period 4000 -waveform {2000 4000} [get_ports scan_clk_p2]
create_clock -name scan_clk_p3 -period 4000 -waveform {3000 5000} [get_ports scan_clk_p3]
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# The tester holds test_mode high for the whole pattern, so every branch takes its phase clock.
set_case_analysis 1 [get_ports test_mode]
# scan_en stays high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# wmu_occ opens the capture gates only after scan_en falls, so clk stays off the branches in shift.
set_case_analysis 0 [get_pins {u_clk_ctl_g0.u_capture_gate.u_icg/ENA u_clk_ctl_g1.u_capture_gate.u_icg/ENA
                               u_clk_ctl_g2.u_capture_gate.u_icg/ENA u_clk_ctl_g3.u_capture_gate.u_icg/ENA
                               u_clk_ctl_top.u_capture_gate.u_icg/ENA}]

# TCK crossings
# MBIST start and done cross through synchronizers, and the fail bits are read only while the
# synchronized done is high, so they keep a bound only.
set shift_clocks [get_clocks {clk scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}]
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks tck] -to $shift_clocks
set_max_delay 833.3 -ignore_clock_latency -from $shift_clocks -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to $shift_clocks
set_false_path -hold -from $shift_clocks -to [get_clocks tck]

source constraints/wmu_top/common.sdc

# Functional ports run on the top's own registers, which take phase 0
set phase0 [at_mean_arrival scan_clk_p0]
set link_inputs [get_ports {cl0_active_in cl0_valid cl0_op* cl0_aop* cl0_quarter* cl0_addr* cl0_id* cl0_data* cl0_mask*
                            cl1_active_in cl1_valid cl1_op* cl1_aop* cl1_quarter* cl1_addr* cl1_id* cl1_data* cl1_mask*
                            rsp_active_in rsp_credit* snp_active_in snp_valid snp_addr* snp_data* snp_cmp_credit
                            wb_active_in wb_credit}]
set link_outputs [get_ports {cl0_active_out cl0_credit cl1_active_out cl1_credit
                             rsp_active_out rsp_valid* rsp_link* rsp_id* rsp_seq* rsp_data*
                             snp_active_out snp_credit snp_cmp_valid snp_cmp_addr* snp_cmp_seq* snp_cmp_nobuf
                             wb_active_out wb_valid wb_addr* wb_data*}]
set_input_delay {*}$phase0 -max 1000 $link_inputs
set_input_delay {*}$phase0 -min 0 $link_inputs
set_output_delay {*}$phase0 -max 1000 $link_outputs
set_output_delay {*}$phase0 -min 0 $link_outputs

# Fill bus against the phase of the partition at each end of a column
foreach {port phase} {l2f_w_in 0 l2f_e_in 2 l2f_w_out 3 l2f_e_out 1} {
  set edge [at_mean_arrival scan_clk_p$phase]
  if {[string match *_in $port]} {
    set_input_delay {*}$edge -max 1000 [get_ports $port*]
    set_input_delay {*}$edge -min 0 [get_ports $port*]
  } else {
    set_output_delay {*}$edge -max 1000 [get_ports $port*]
    set_output_delay {*}$edge -min 0 [get_ports $port*]
  }
}

# Scan ports against their chain's phase: four chains per partition, w0 to e3, then the top's four
set chain 0
foreach phase {0 1 2 3 2 3 0 1 0} {
  set edge [at_mean_arrival scan_clk_p$phase]
  for {set last [expr {$chain + 4}]} {$chain < $last} {incr chain} {
    set_input_delay {*}$edge -max 1000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$edge -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$edge -max 1000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$edge -min 0 [get_ports "scan_out\[$chain\]"]
  }
}
