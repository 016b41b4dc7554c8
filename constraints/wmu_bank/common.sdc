# Bank partition boundary, shared by every mode

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register-file macro has a typical view only, so it gets twice the derate of the cells.
# Its setup and hold times both grow by the 10%, which makes its hold 55 ps.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# Budgets count from the mean clock arrival at the bank's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The top drives requests, ready, reset and MBIST start from its own registers, so these inputs
# keep at least a clock-to-output at FF outside the bank.
set top_clock_to_output 20

# Requests and snoops
# The dispatcher's select crosses the spine in the same cycle, so the bank keeps only the last 233 ps.
set request_ports [get_ports {in_valid in_snoop in_op* in_aop* in_quarter* in_addr* in_id* in_data* in_mask*}]
set_input_delay {*}$outside -max 600 $request_ports
set_input_delay {*}$outside -min $top_clock_to_output $request_ports

# Credits
# A credit is used by the dispatcher in the cycle it arrives, so its register sits at the pin.
set credit_ports [get_ports {in_req_credit in_snp_credit}]
set_output_delay {*}$outside -max 700 $credit_ports
set_output_delay {*}$outside -min 0 $credit_ports

# Results and writebacks
set offer_ports [get_ports {rsp_valid rsp_id* rsp_seq* rsp_data* wb_valid wb_nobuf wb_addr* wb_seq* wb_data* idle}]
set_output_delay {*}$outside -max 650 $offer_ports
set_output_delay {*}$outside -min 0 $offer_ports

# Ready is the top's arbiter grant, which answers the bank's registered valid in the same cycle.
set ready_ports [get_ports {rsp_ready wb_ready}]
set_input_delay {*}$outside -max 400 $ready_ports
set_input_delay {*}$outside -min $top_clock_to_output $ready_ports

# Fill bus
set_input_delay {*}$outside -max 420 [get_ports l2f_in*]
set_input_delay {*}$outside -min 0 [get_ports l2f_in*]
set_output_delay {*}$outside -max 420 [get_ports l2f_out*]
set_output_delay {*}$outside -min 0 [get_ports l2f_out*]

# Reset and MBIST
set control_ports [get_ports {rst_n mbist_start}]
set_input_delay {*}$outside -max 300 $control_ports
set_input_delay {*}$outside -min $top_clock_to_output $control_ports

set status_ports [get_ports {mbist_done mbist_fail*}]
set_output_delay {*}$outside -max 650 $status_ports
set_output_delay {*}$outside -min 0 $status_ports

# Test
set test_ports [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 300 $test_ports
set_input_delay {*}$outside -min 0 $test_ports

set_input_delay {*}$outside -max $scan_port_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_port_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
