# Top link budgets against clk, for the modes in which clk runs the links

set core [at_mean_arrival clk]

# Client links and the result link
set client_inputs [get_ports {cl0_active_in cl0_valid cl0_op* cl0_aop* cl0_quarter* cl0_addr* cl0_id* cl0_data* cl0_mask*
                              cl1_active_in cl1_valid cl1_op* cl1_aop* cl1_quarter* cl1_addr* cl1_id* cl1_data* cl1_mask*
                              rsp_active_in rsp_credit*}]
set client_outputs [get_ports {cl0_active_out cl0_credit cl1_active_out cl1_credit
                               rsp_active_out rsp_valid* rsp_link* rsp_id* rsp_seq* rsp_data*}]
set_input_delay {*}$core -max 375 $client_inputs
set_input_delay {*}$core -min 0 $client_inputs
set_output_delay {*}$core -max 375 $client_outputs
set_output_delay {*}$core -min 0 $client_outputs

# Snoop link
set snoop_inputs [get_ports {snp_active_in snp_valid snp_addr* snp_data* snp_cmp_credit}]
set snoop_outputs [get_ports {snp_active_out snp_credit snp_cmp_valid snp_cmp_addr* snp_cmp_seq* snp_cmp_nobuf}]
set_input_delay {*}$core -max 330 $snoop_inputs
set_input_delay {*}$core -min 0 $snoop_inputs
set_output_delay {*}$core -max 330 $snoop_outputs
set_output_delay {*}$core -min 0 $snoop_outputs

# Writeback link
set writeback_inputs [get_ports {wb_active_in wb_credit}]
set writeback_outputs [get_ports {wb_active_out wb_valid wb_addr* wb_data*}]
set_input_delay {*}$core -max 415 $writeback_inputs
set_input_delay {*}$core -min 0 $writeback_inputs
set_output_delay {*}$core -max 415 $writeback_outputs
set_output_delay {*}$core -min 0 $writeback_outputs

# L2 fill bus
set_input_delay {*}$core -max 300 [get_ports {l2f_w_in* l2f_e_in*}]
set_input_delay {*}$core -min 0 [get_ports {l2f_w_in* l2f_e_in*}]
set_output_delay {*}$core -max 300 [get_ports {l2f_w_out* l2f_e_out*}]
set_output_delay {*}$core -min 0 [get_ports {l2f_w_out* l2f_e_out*}]

# Test controls, which carry nothing at speed, get the partitions' share
set_input_delay {*}$core -max 300 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
