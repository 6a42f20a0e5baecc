loaded	91017
slack	max	setup	0	0.120000	u_window.head_count[0]$_DFF_P_/D	u_window.refill_count[0]$_SDFF_PP0_/CLK
slack	max	setup	0	0.310000	u_scan.g_entry[3].u_entry.qpn[1]$_DFFE_PP_/D	u_ingress.buffer_read$_DFF_P_/CLK
slack	max	clock gating setup	0	0.090000	u_issue.u_output_gate.u_icg/ENA	iss_ready
slack	max	setup	0	0.050000	u_ctx_port.fill_input_data[3]$_DFF_P_/D	ctx_fill_data[3]
slack	max	setup	1	0.350000	iss_data[7]	u_issue.iss_data[7]$_DFFE_PP_/CLK
slack	min	hold	0	0.021000	u_window.head_count[0]$_DFF_P_/D	u_window.refill_count[0]$_SDFF_PP0_/CLK
slack	min	hold	0	0.035000	u_scan.g_entry[3].u_entry.qpn[1]$_DFFE_PP_/D	scan_in[2]
slack	min	hold	0	0.012000	u_ctx_port.fill_input_data[3]$_DFF_P_/D	ctx_fill_data[3]
worst	max	0.050000
worst	min	0.012000
