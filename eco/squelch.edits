# SQUELCH, RELEASE 2.3
# Each line is a new gate, its spare cell type and its inputs. An input is a
# release pin (INSTANCE/PIN, the net on it) or a new gate by name. near=
# takes the spare nearest that release instance rather than the mean place
# of the gate's connections. A rewire line moves a release pin onto a new
# gate's output.

# COMMAND DECODE
# SQUELCH in the CHECK state: op = 7, and the release's CHECK decode (state = 2)
op_low          nand2_1   A=u_cfg_control.op[1]$_DFFE_PP_/Q B=u_cfg_control.op[0]$_DFFE_PP_/Q
op_seven_low    nor2_1    A=u_cfg_control.op[3]$_DFFE_PP_/Q B=op_low
op_seven        and2_1    A=op_seven_low B=u_cfg_control.op[2]$_DFFE_PP_/Q
command         and2_1    A=op_seven B=_30680_/Y
command_n       inv_1     A=command

# STATUS
# BAD_OP (1) becomes OK (0), or BAD_LENGTH (2) for a request longer than one word
extra_none      nor2_1    A=u_cfg_control.extra[0]$_DFFE_PP_/Q B=u_cfg_control.extra[1]$_DFFE_PP_/Q
extra_some      inv_1     A=extra_none
status_zero     and2_1    A=u_cfg_control.status[0]$_DFFE_PP_/D B=command_n
status_one      mux2_1    A0=u_cfg_control.status[1]$_DFFE_PP_/D A1=extra_some S=command
rewire u_cfg_control.status[0]$_DFFE_PP_/D status_zero
rewire u_cfg_control.status[1]$_DFFE_PP_/D status_one

# SQUELCH REGISTER
# Clock, reset, scan enable and chain follow the hookup rules of the ECO script
load            and2_1    A=command B=extra_none
squelch_next    mux2_1    A0=squelch A1=u_cfg_control.index[0]$_DFFE_PP_/Q S=load
squelch         sdfrbpq_1 D=squelch_next
squelch_n       inv_1     A=squelch

# The chain's next flop is clocked from a later leaf, and takes the scan
# data through a delay cell for hold at the fast corner
chain_delay     dlygate4sd3_1 A=squelch
scan_out squelch chain_delay

# FLAGS_READ BIT 11
# The response registers stand about 600 um west of the configuration
# control, and a buffer drives the squelch there. The flags word is selected
# by the net on _30297_/B, low for FLAGS_READ data, and a taken push with no
# response held by the net on rebuffer8437/A, low for one. Both have weak
# drivers and full loads, so the select is copied by a buffer at its driver.
# cfg_rsp_ready reaches the output register late through _30301_/A, so the
# last gates stand at the register.
squelch_west    buf_4     A=squelch_n near=u_cfg_control.state[0]$_DFFE_PP0P_
select_copy     buf_4     A=_30297_/B near=_30222_
flag_eleven     nor2_1    A=squelch_west B=select_copy near=u_cfg_response.skid_data[11]$_DFF_P_
taken_eleven_n  nand2_1   A=flag_eleven B=rebuffer8437/A near=u_cfg_response.cfg_rsp_data[11]$_DFFE_PP0P_
response_eleven nand2_1   A=_30301_/A B=taken_eleven_n near=u_cfg_response.cfg_rsp_data[11]$_DFFE_PP0P_
rewire u_cfg_response.skid_data[11]$_DFF_P_/D flag_eleven
rewire u_cfg_response.cfg_rsp_data[11]$_DFFE_PP0P_/D response_eleven

# MAPPER LANES
# squelch_n runs east along the south band, one buffer for every two lanes,
# and gates the next state of map_spe and map_j1 on every lane
lanes_0_1       buf_4     A=squelch_n
spe_0           and2_1    A=u_crossbar.map_spe[15]$_DFF_PP0_/D B=lanes_0_1
rewire u_crossbar.map_spe[15]$_DFF_PP0_/D spe_0
j1_0            and2_1    A=u_crossbar.map_j1[15]$_DFF_PP0_/D B=lanes_0_1
rewire u_crossbar.map_j1[15]$_DFF_PP0_/D j1_0
spe_1           and2_1    A=u_crossbar.map_spe[14]$_DFF_PP0_/D B=lanes_0_1
rewire u_crossbar.map_spe[14]$_DFF_PP0_/D spe_1
j1_1            and2_1    A=u_crossbar.map_j1[14]$_DFF_PP0_/D B=lanes_0_1
rewire u_crossbar.map_j1[14]$_DFF_PP0_/D j1_1
lanes_2_3       buf_4     A=lanes_0_1
spe_2           and2_1    A=u_crossbar.map_spe[13]$_DFF_PP0_/D B=lanes_2_3
rewire u_crossbar.map_spe[13]$_DFF_PP0_/D spe_2
j1_2            and2_1    A=u_crossbar.map_j1[13]$_DFF_PP0_/D B=lanes_2_3
rewire u_crossbar.map_j1[13]$_DFF_PP0_/D j1_2
spe_3           and2_1    A=u_crossbar.map_spe[12]$_DFF_PP0_/D B=lanes_2_3
rewire u_crossbar.map_spe[12]$_DFF_PP0_/D spe_3
j1_3            and2_1    A=u_crossbar.map_j1[12]$_DFF_PP0_/D B=lanes_2_3
rewire u_crossbar.map_j1[12]$_DFF_PP0_/D j1_3
lanes_4_5       buf_4     A=lanes_2_3
spe_4           and2_1    A=u_crossbar.map_spe[11]$_DFF_PP0_/D B=lanes_4_5
rewire u_crossbar.map_spe[11]$_DFF_PP0_/D spe_4
j1_4            and2_1    A=u_crossbar.map_j1[11]$_DFF_PP0_/D B=lanes_4_5
rewire u_crossbar.map_j1[11]$_DFF_PP0_/D j1_4
spe_5           and2_1    A=u_crossbar.map_spe[10]$_DFF_PP0_/D B=lanes_4_5
rewire u_crossbar.map_spe[10]$_DFF_PP0_/D spe_5
j1_5            and2_1    A=u_crossbar.map_j1[10]$_DFF_PP0_/D B=lanes_4_5
rewire u_crossbar.map_j1[10]$_DFF_PP0_/D j1_5
lanes_6_7       buf_4     A=lanes_4_5
spe_6           and2_1    A=u_crossbar.map_spe[9]$_DFF_PP0_/D B=lanes_6_7
rewire u_crossbar.map_spe[9]$_DFF_PP0_/D spe_6
j1_6            and2_1    A=u_crossbar.map_j1[9]$_DFF_PP0_/D B=lanes_6_7
rewire u_crossbar.map_j1[9]$_DFF_PP0_/D j1_6
spe_7           and2_1    A=u_crossbar.map_spe[8]$_DFF_PP0_/D B=lanes_6_7
rewire u_crossbar.map_spe[8]$_DFF_PP0_/D spe_7
j1_7            and2_1    A=u_crossbar.map_j1[8]$_DFF_PP0_/D B=lanes_6_7
rewire u_crossbar.map_j1[8]$_DFF_PP0_/D j1_7
lanes_8_9       buf_4     A=lanes_6_7
spe_8           and2_1    A=u_crossbar.map_spe[7]$_DFF_PP0_/D B=lanes_8_9
rewire u_crossbar.map_spe[7]$_DFF_PP0_/D spe_8
j1_8            and2_1    A=u_crossbar.map_j1[7]$_DFF_PP0_/D B=lanes_8_9
rewire u_crossbar.map_j1[7]$_DFF_PP0_/D j1_8
spe_9           and2_1    A=u_crossbar.map_spe[6]$_DFF_PP0_/D B=lanes_8_9
rewire u_crossbar.map_spe[6]$_DFF_PP0_/D spe_9
j1_9            and2_1    A=u_crossbar.map_j1[6]$_DFF_PP0_/D B=lanes_8_9
rewire u_crossbar.map_j1[6]$_DFF_PP0_/D j1_9
lanes_10_11     buf_4     A=lanes_8_9
spe_10          and2_1    A=u_crossbar.map_spe[5]$_DFF_PP0_/D B=lanes_10_11
rewire u_crossbar.map_spe[5]$_DFF_PP0_/D spe_10
j1_10           and2_1    A=u_crossbar.map_j1[5]$_DFF_PP0_/D B=lanes_10_11
rewire u_crossbar.map_j1[5]$_DFF_PP0_/D j1_10
spe_11          and2_1    A=u_crossbar.map_spe[4]$_DFF_PP0_/D B=lanes_10_11
rewire u_crossbar.map_spe[4]$_DFF_PP0_/D spe_11
j1_11           and2_1    A=u_crossbar.map_j1[4]$_DFF_PP0_/D B=lanes_10_11
rewire u_crossbar.map_j1[4]$_DFF_PP0_/D j1_11
lanes_12_13     buf_4     A=lanes_10_11
spe_12          and2_1    A=u_crossbar.map_spe[3]$_DFF_PP0_/D B=lanes_12_13
rewire u_crossbar.map_spe[3]$_DFF_PP0_/D spe_12
j1_12           and2_1    A=u_crossbar.map_j1[3]$_DFF_PP0_/D B=lanes_12_13
rewire u_crossbar.map_j1[3]$_DFF_PP0_/D j1_12
spe_13          and2_1    A=u_crossbar.map_spe[2]$_DFF_PP0_/D B=lanes_12_13
rewire u_crossbar.map_spe[2]$_DFF_PP0_/D spe_13
j1_13           and2_1    A=u_crossbar.map_j1[2]$_DFF_PP0_/D B=lanes_12_13
rewire u_crossbar.map_j1[2]$_DFF_PP0_/D j1_13
lanes_14_15     buf_4     A=lanes_12_13
spe_14          and2_1    A=u_crossbar.map_spe[1]$_DFF_PP0_/D B=lanes_14_15
rewire u_crossbar.map_spe[1]$_DFF_PP0_/D spe_14
j1_14           and2_1    A=u_crossbar.map_j1[1]$_DFF_PP0_/D B=lanes_14_15
rewire u_crossbar.map_j1[1]$_DFF_PP0_/D j1_14
spe_15          and2_1    A=u_crossbar.map_spe[0]$_DFF_PP0_/D B=lanes_14_15
rewire u_crossbar.map_spe[0]$_DFF_PP0_/D spe_15
j1_15           and2_1    A=u_crossbar.map_j1[0]$_DFF_PP0_/D B=lanes_14_15
rewire u_crossbar.map_j1[0]$_DFF_PP0_/D j1_15
