# What the route of the station-move ECO learned: the clean attempt, the kept
# nets released to the router, the pins found without access point and the
# routing blockages. Written by flow/eco1_route.tcl; copied to
# eco/eco1_route_learned.txt, a fresh run on the same layout starts from it.
# The layout line (MD5 hash of the export DEF) was added to attempt 11's
# file from that run's eco1_held.def when the script began to write it.
layout 07309816201f0d53e261a898c8cda337
attempt 11
release _00002_
release _00005_
release _00009_
release _00019_
release _00021_
release _00047_
release _00212_
release _00213_
release _01515_
release _01528_
release _01551_
release _01610_
release _01618_
release _06846_
release _06853_
release _06862_
release _06907_
release _06912_
release _06958_
release _06962_
release _06969_
release _06971_
release _06973_
release _15928_
release _18727_
release _19079_
release _19712_
release _19718_
release _19737_
release _19749_
release _19755_
release _32180_
release _32198_
release _32223_
release _32228_
release _32322_
release _32428_
release _32558_
release _32639_
release _32721_
release _33526_
release _33582_
release _33816_
release _33855_
release _34239_
release _34448_
release _34585_
release _37231_
release _38994_
release clknet_2_2__leaf_u_mgmt.operands_4_clk
release clknet_3_0__leaf_u_mac_table.hub_clk
release clknet_4_9_0_u_mgmt.request_clk
release eth_in_data\[18\]
release net10749
release net10798
release net10800
release net10801
release net10937
release net12252
release net18642
release net6783
release net6853
release net8029
release net8493
release net8963
release net9032
release net9078
release net9333
release net9348
release net9351
release net9366
release net9859
release net9866
release net9913
release net9975
release req_qpn\[4\]
release req_qpn\[5\]
release u_mgmt.u_operands_4_gate.enable
release _00012_
release _00014_
release _00018_
release _00043_
release _00049_
release _00051_
release _01111_
release _01512_
release _01513_
release _01526_
release _01527_
release _01529_
release _01530_
release _01532_
release _01538_
release _01539_
release _01544_
release _01554_
release _01555_
release _01576_
release _01577_
release _01578_
release _01584_
release _01614_
release _01615_
release _01619_
release _01644_
release _01707_
release _01709_
release _01797_
release _01798_
release _01799_
release _04703_
release _04705_
release _04719_
release _04780_
release _04796_
release _04800_
release _04801_
release _04803_
release _05877_
release _05878_
release _05900_
release _06644_
release _06854_
release _06891_
release _06905_
release _06909_
release _06910_
release _06952_
release _06968_
release _06972_
release _06974_
release _06997_
release _08540_
release _08568_
release _08719_
release _08731_
release _11407_
release _11612_
release _11767_
release _12173_
release _13372_
release _13608_
release _14880_
release _15926_
release _18720_
release _18873_
release _19085_
release _19525_
release _19527_
release _19571_
release _19583_
release _19584_
release _19603_
release _19682_
release _19722_
release _26981_
release _32094_
release _32153_
release _32161_
release _32233_
release _32288_
release _32462_
release _32520_
release _32530_
release _32560_
release _32562_
release _32605_
release _32823_
release _32987_
release _33586_
release _33604_
release _33757_
release _33788_
release _33865_
release _34103_
release _34327_
release _34571_
release _37795_
release _37884_
release _38433_
release _38443_
release _38539_
release _38750_
release _38936_
release _38968_
release _39042_
release clknet_0_u_mac_table.way\[2\].u_way.data_clk
release clknet_2_3__leaf_u_mgmt.operands_4_clk
release clknet_3_3__leaf_u_mgmt.operands_8_clk
release clknet_4_4_0_u_mgmt.request_clk
release clknet_4_6_0_u_decap_parse.operand_low_clk
release clknet_4_7_0_u_mgmt.request_clk
release net10469
release net10473
release net10544
release net10553
release net10739
release net10783
release net10790
release net10791
release net10793
release net10794
release net10796
release net10803
release net16631
release net17734
release net2335
release net6763
release net6764
release net6765
release net6772
release net6784
release net6888
release net7802
release net7808
release net7868
release net7994
release net8502
release net8546
release net8690
release net8802
release net8807
release net8825
release net8967
release net9328
release net9330
release net9334
release net9335
release net9336
release net9340
release net9353
release net9467
release net9493
release net9897
release net9916
release net9917
release net9920
release net9985
release req_operands\[216\]
release req_psn\[8\]
release req_qpn\[2\]
release u_decap_parse.destination_qp\[20\]
release u_encap_align.merged\[217\]
release u_mac_table.hub_clk
release u_mac_table.hub_read\[19\]
release u_mac_table.hub_read\[7\]
release u_mac_table.key\[24\]
release _01511_
release net9474
release net9857
release _01533_
release _01543_
release _03023_
release _04772_
release _06034_
release _06069_
release _06842_
release _06847_
release _06852_
release _06906_
release _16201_
release _19418_
release _19719_
release _19803_
release _25817_
release _32242_
release _32245_
release _32677_
release _33331_
release _33574_
release _34318_
release _34330_
release _37223_
release _38761_
release _38828_
release _38960_
release _38971_
release _38985_
release _38999_
release _42655_
release _47583_
release clknet_0_clk_regs
release clknet_2_0__leaf_u_mgmt.operands_4_clk
release clknet_3_1__leaf_u_mac_table.hub_clk
release clknet_4_3__leaf_u_table_engine.slot\[7\].slot_clk
release clknet_leaf_16_clk
release net10481
release net10750
release net10785
release net14585
release net16964
release net17639
release net17886
release net6762
release net6777
release net7982
release net7990
release net8485
release net8496
release net8830
release net9033
release net9344
release net9345
release net9856
release net9908
release req_qpn\[13\]
release u_decap_parse.destination_qp\[4\]
release u_decap_parse.live_mac\[40\]
release u_mac_table.hub_read\[34\]
release u_mac_table.selected_key\[16\]
release u_table_engine.age_ticks_next\[0\]
release net10936
release net2297
release _08747_
release net2296
release net2137
release net2176
release _38898_
release _39033_
release net10745
release net10748
no_access u_mgmt.operand_value\[30\]$_DFF_P_/SE
block M2 135152 37708 135195 37766 net2150
block M2 150200 45268 150243 45326 _00346_
block M2 152211 42730 152254 42788 _32250_
block M2 152967 39490 153010 39548 _32215_
block M2 153291 42694 153334 42752 _32192_
block M2 153327 43774 153370 43832 _33585_
block M2 154983 41758 155026 41816 net16601
block M2 165536 32578 165579 32636 _04750_
block M2 231627 70504 231670 70562 _34374_
block M3 128914 18309 128972 18351 net2096
block M3 137230 32750 137288 32793 _05999_
block M3 138886 29831 138944 29871 _07033_
block M3 143530 46250 143588 46293 net9325
block M3 143890 36093 143948 36136 _19697_
block M3 144826 37257 144884 37297 _00045_
block M3 145114 36297 145172 36339 net10757
block M3 145330 40233 145388 40273 _33541_
block M3 145474 40137 145532 40177 eth_in_data[7]
block M3 145726 46089 145784 46131 net2183
block M3 146302 47978 146360 48021 net2192
block M3 146518 51993 146576 52033 _32853_
block M3 147274 9363 147332 9406 net2117
block M3 147526 45507 147584 45550 net2187
block M3 147670 37268 147728 37311 clknet_4_5_0_u_mgmt.request_clk
block M3 147958 46391 148016 46431 _32854_
block M3 148174 37977 148232 38017 net16674
block M3 148354 25658 148412 25701 net2135
block M3 148534 40881 148592 40924 net6766
block M3 148678 43077 148736 43119 _38356_
block M3 149974 39225 150032 39265 net10795
block M3 149974 39765 150032 39807 _00015_
block M3 150118 37749 150176 37791 _01545_
block M3 150190 43113 150248 43153 _01537_
block M3 150298 37034 150356 37077 clknet_leaf_89_clk_regs
block M3 151234 44090 151292 44133 _32236_
block M3 151450 42339 151508 42382 _15937_
block M3 152170 42879 152228 42922 _32250_
block M3 152242 37449 152300 37489 net18580
block M3 152314 47163 152372 47206 _32678_
block M3 152458 40727 152516 40767 _04786_
block M3 152746 46041 152804 46081 net9914
block M3 152782 39027 152840 39070 clknet_3_0__leaf_u_mgmt.operands_8_clk
block M3 152818 43748 152876 43791 _06856_
block M3 152854 43319 152912 43359 {u_mac_table.hub_read\[0\]}
block M3 152890 40041 152948 40083 _06022_
block M3 153070 36503 153128 36543 _01794_
block M3 153250 42398 153308 42441 _06864_
block M3 153286 44558 153344 44601 _00016_
block M3 153322 41783 153380 41823 _06864_
block M3 153502 44697 153560 44740 eth_in_data[36]
block M3 153502 46862 153560 46905 _42518_
block M3 153754 36647 153812 36687 {u_mac_table.hub_read\[11\]}
block M3 153754 42303 153812 42345 _33321_
block M3 154654 36831 154712 36874 {u_decap_parse.destination_qp\[1\]}
block M3 154798 36023 154856 36063 net2307
block M3 154942 32409 155000 32451 _11912_
block M3 155194 47060 155252 47103 _15940_
block M3 155482 35145 155540 35187 _33605_
block M3 156130 36311 156188 36351 req_qpn[19]
block M3 156598 36458 156656 36501 _00006_
block M3 157138 35634 157196 35677 _32146_
block M3 157534 28772 157592 28815 _11908_
block M3 158146 35364 158204 35407 net9909
block M3 159010 31269 159068 31311 net2270
block M3 160486 28772 160544 28815 net10551
block M3 160738 32714 160796 32757 {done_hub_entry\[39\]}
block M3 160738 34871 160796 34911 net16712
block M3 160954 32282 161012 32325 _47584_
block M3 161530 32138 161588 32181 req_qpn[13] u_mgmt.u_operands_16_gate.enable
block M3 161530 32553 161588 32595 u_mac_table.hub_read[11]
block M3 185722 32979 185780 33022 _04756_ u_decap_parse.live_mac[40]
block M4 151173 38356 151216 38420 _01793_
block M4 152793 43444 152836 43508 _33585_
