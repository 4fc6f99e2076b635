# ----------------------------------------------------------------------------
# mixed.changes : edits that follow earlier edits of one cell
# ----------------------------------------------------------------------------
reclaim-changes	1
start	-
dbu	1000
# swap, then removal of the same buffer
swap	0	input12	BUFx2_ASAP7_75t_L	BUFx2_ASAP7_75t_R
remove_buffer	0	input12	BUFx2_ASAP7_75t_R	net400	net12
# two swaps of one cell
swap	0	_280_	INVx1_ASAP7_75t_SL	INVx1_ASAP7_75t_L
swap	0	_280_	INVx1_ASAP7_75t_L	INVx1_ASAP7_75t_R
# resize, then swap
resize	0	_281_	INVx1_ASAP7_75t_SL	INVx2_ASAP7_75t_SL	6372	5670	MX
swap	0	_281_	INVx2_ASAP7_75t_SL	INVx2_ASAP7_75t_L
# insertion, swap and removal of the new buffer
insert_buffer	1	rcl_probe_buf	BUFx2_ASAP7_75t_R	4400	1620	R0	net7	rcl_probe_net	_454_/A2
swap	1	rcl_probe_buf	BUFx2_ASAP7_75t_R	BUFx2_ASAP7_75t_L
remove_buffer	1	rcl_probe_buf	BUFx2_ASAP7_75t_L	net7	rcl_probe_net
# resize, then removal
resize	0	hold400	BUFx2_ASAP7_75t_R	BUFx3_ASAP7_75t_R	648	4050	MX
remove_buffer	0	hold400	BUFx3_ASAP7_75t_R	req_msg[1]	net400
