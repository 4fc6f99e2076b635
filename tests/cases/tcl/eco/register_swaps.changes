# ----------------------------------------------------------------------------
# register_swaps.changes : Vt swaps of escaped register names
# ----------------------------------------------------------------------------
reclaim-changes	1
start	835973758c2949910ac5d8fdeb806ef7eabe88550f1c4755f954b77a5d212175
settings	88fd46f2422f716c846bc125970c7924516ce909d99a1c85fb3445f7a4d7d3d8
dbu	1000
swap	0	dpath.a_reg.out\[15\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.a_reg.out\[14\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.b_reg.out\[14\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.a_reg.out\[13\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.b_reg.out\[15\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.b_reg.out\[13\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.a_reg.out\[5\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.a_reg.out\[3\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.a_reg.out\[4\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.a_reg.out\[2\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.a_reg.out\[11\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.a_reg.out\[8\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.a_reg.out\[12\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.a_reg.out\[10\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.a_reg.out\[6\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.a_reg.out\[7\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.a_reg.out\[9\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.b_reg.out\[10\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.b_reg.out\[9\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.b_reg.out\[8\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.b_reg.out\[11\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.b_reg.out\[12\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.b_reg.out\[7\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	ctrl.state.out\[2\]$_DFF_P_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	ctrl.state.out\[0\]$_DFF_P_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
swap	0	dpath.a_reg.out\[1\]$_DFFE_PP_	DFFHQx4_ASAP7_75t_SL	DFFHQx4_ASAP7_75t_L
