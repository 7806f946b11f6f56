include = "signoff/cru_order.limits.toml"
design = "designs/cru_order.json"

[files]
synth = "build/cru_order/1_synth.v"
def = "build/cru_order/6_final.def"
gds = "build/cru_order/6_final.gds"

# port budgets of the partition, derived in constraints/README.rst
[[timing.port]]
name = ["rst", "cfg_*", "bank_ready*", "bank_hit_*", "bank_credit*", "bank_miss_valid*", "bank_miss_port*", "bank_miss_id*", "bank_miss_epoch*", "bank_miss_revoke*", "bank_done_*", "bank_fill_req*"]
modes = ["func"]
input_ns = [0.0, 0.28]

[[timing.port]]
name = ["lane_*", "seq_*", "grant_*", "bank_miss_credit*", "status_idle", "evt_*"]
modes = ["func"]
output_ns = [0.0, 0.47]

# the check and free inputs take 25 ps of the top's hold
[[timing.port]]
name = ["chk_*"]
modes = ["func"]
input_ns = [-0.025, 0.38]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["free_*"]
modes = ["func"]
input_ns = [-0.025, 0.35]
output_ns = [0.0, 0.325]

[[timing.port]]
name = ["whz_*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 30.0

[[mode]]
name = "func"
sdc = ["constraints/cru_order.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cru_order.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "layout swaps the flip-flops for scan flip-flops and stitches the chains by location after global placement"

# Each check port carries the whole 128-bit capability, of which the unit
# reads the address bits 9 to 39, the color, the exponent and the base
# mantissa, which are all that the allocation's base needs. The other bits of each port are listed here (port p's bit b is
# chk_cap[128 * p + b]).
[[allow]]
what = "unread_input"
names = [
  "chk_cap[0]", "chk_cap[1]", "chk_cap[2]", "chk_cap[3]", "chk_cap[4]", "chk_cap[5]", "chk_cap[6]", "chk_cap[7]",
  "chk_cap[8]", "chk_cap[40]", "chk_cap[41]", "chk_cap[42]", "chk_cap[43]", "chk_cap[44]", "chk_cap[45]", "chk_cap[46]",
  "chk_cap[47]", "chk_cap[48]", "chk_cap[49]", "chk_cap[50]", "chk_cap[51]", "chk_cap[52]", "chk_cap[53]", "chk_cap[54]",
  "chk_cap[55]", "chk_cap[56]", "chk_cap[57]", "chk_cap[58]", "chk_cap[59]", "chk_cap[60]", "chk_cap[61]", "chk_cap[62]",
  "chk_cap[63]", "chk_cap[88]", "chk_cap[89]", "chk_cap[90]", "chk_cap[91]", "chk_cap[92]", "chk_cap[93]", "chk_cap[94]",
  "chk_cap[95]", "chk_cap[96]", "chk_cap[97]", "chk_cap[98]", "chk_cap[99]", "chk_cap[100]", "chk_cap[101]", "chk_cap[102]",
  "chk_cap[103]", "chk_cap[104]", "chk_cap[105]", "chk_cap[106]", "chk_cap[107]", "chk_cap[108]", "chk_cap[109]", "chk_cap[110]",
  "chk_cap[111]", "chk_cap[112]", "chk_cap[113]", "chk_cap[114]", "chk_cap[115]", "chk_cap[116]", "chk_cap[117]", "chk_cap[118]",
  "chk_cap[119]", "chk_cap[120]", "chk_cap[121]", "chk_cap[122]", "chk_cap[123]", "chk_cap[124]", "chk_cap[125]", "chk_cap[126]",
  "chk_cap[127]", "chk_cap[128]", "chk_cap[129]", "chk_cap[130]", "chk_cap[131]", "chk_cap[132]", "chk_cap[133]", "chk_cap[134]",
  "chk_cap[135]", "chk_cap[136]", "chk_cap[168]", "chk_cap[169]", "chk_cap[170]", "chk_cap[171]", "chk_cap[172]", "chk_cap[173]",
  "chk_cap[174]", "chk_cap[175]", "chk_cap[176]", "chk_cap[177]", "chk_cap[178]", "chk_cap[179]", "chk_cap[180]", "chk_cap[181]",
  "chk_cap[182]", "chk_cap[183]", "chk_cap[184]", "chk_cap[185]", "chk_cap[186]", "chk_cap[187]", "chk_cap[188]", "chk_cap[189]",
  "chk_cap[190]", "chk_cap[191]", "chk_cap[216]", "chk_cap[217]", "chk_cap[218]", "chk_cap[219]", "chk_cap[220]", "chk_cap[221]",
  "chk_cap[222]", "chk_cap[223]", "chk_cap[224]", "chk_cap[225]", "chk_cap[226]", "chk_cap[227]", "chk_cap[228]", "chk_cap[229]",
  "chk_cap[230]", "chk_cap[231]", "chk_cap[232]", "chk_cap[233]", "chk_cap[234]", "chk_cap[235]", "chk_cap[236]", "chk_cap[237]",
  "chk_cap[238]", "chk_cap[239]", "chk_cap[240]", "chk_cap[241]", "chk_cap[242]", "chk_cap[243]", "chk_cap[244]", "chk_cap[245]",
  "chk_cap[246]", "chk_cap[247]", "chk_cap[248]", "chk_cap[249]", "chk_cap[250]", "chk_cap[251]", "chk_cap[252]", "chk_cap[253]",
  "chk_cap[254]", "chk_cap[255]", "chk_cap[256]", "chk_cap[257]", "chk_cap[258]", "chk_cap[259]", "chk_cap[260]", "chk_cap[261]",
  "chk_cap[262]", "chk_cap[263]", "chk_cap[264]", "chk_cap[296]", "chk_cap[297]", "chk_cap[298]", "chk_cap[299]", "chk_cap[300]",
  "chk_cap[301]", "chk_cap[302]", "chk_cap[303]", "chk_cap[304]", "chk_cap[305]", "chk_cap[306]", "chk_cap[307]", "chk_cap[308]",
  "chk_cap[309]", "chk_cap[310]", "chk_cap[311]", "chk_cap[312]", "chk_cap[313]", "chk_cap[314]", "chk_cap[315]", "chk_cap[316]",
  "chk_cap[317]", "chk_cap[318]", "chk_cap[319]", "chk_cap[344]", "chk_cap[345]", "chk_cap[346]", "chk_cap[347]", "chk_cap[348]",
  "chk_cap[349]", "chk_cap[350]", "chk_cap[351]", "chk_cap[352]", "chk_cap[353]", "chk_cap[354]", "chk_cap[355]", "chk_cap[356]",
  "chk_cap[357]", "chk_cap[358]", "chk_cap[359]", "chk_cap[360]", "chk_cap[361]", "chk_cap[362]", "chk_cap[363]", "chk_cap[364]",
  "chk_cap[365]", "chk_cap[366]", "chk_cap[367]", "chk_cap[368]", "chk_cap[369]", "chk_cap[370]", "chk_cap[371]", "chk_cap[372]",
  "chk_cap[373]", "chk_cap[374]", "chk_cap[375]", "chk_cap[376]", "chk_cap[377]", "chk_cap[378]", "chk_cap[379]", "chk_cap[380]",
  "chk_cap[381]", "chk_cap[382]", "chk_cap[383]", "chk_cap[384]", "chk_cap[385]", "chk_cap[386]", "chk_cap[387]", "chk_cap[388]",
  "chk_cap[389]", "chk_cap[390]", "chk_cap[391]", "chk_cap[392]", "chk_cap[424]", "chk_cap[425]", "chk_cap[426]", "chk_cap[427]",
  "chk_cap[428]", "chk_cap[429]", "chk_cap[430]", "chk_cap[431]", "chk_cap[432]", "chk_cap[433]", "chk_cap[434]", "chk_cap[435]",
  "chk_cap[436]", "chk_cap[437]", "chk_cap[438]", "chk_cap[439]", "chk_cap[440]", "chk_cap[441]", "chk_cap[442]", "chk_cap[443]",
  "chk_cap[444]", "chk_cap[445]", "chk_cap[446]", "chk_cap[447]", "chk_cap[472]", "chk_cap[473]", "chk_cap[474]", "chk_cap[475]",
  "chk_cap[476]", "chk_cap[477]", "chk_cap[478]", "chk_cap[479]", "chk_cap[480]", "chk_cap[481]", "chk_cap[482]", "chk_cap[483]",
  "chk_cap[484]", "chk_cap[485]", "chk_cap[486]", "chk_cap[487]", "chk_cap[488]", "chk_cap[489]", "chk_cap[490]", "chk_cap[491]",
  "chk_cap[492]", "chk_cap[493]", "chk_cap[494]", "chk_cap[495]", "chk_cap[496]", "chk_cap[497]", "chk_cap[498]", "chk_cap[499]",
  "chk_cap[500]", "chk_cap[501]", "chk_cap[502]", "chk_cap[503]", "chk_cap[504]", "chk_cap[505]", "chk_cap[506]", "chk_cap[507]",
  "chk_cap[508]", "chk_cap[509]", "chk_cap[510]", "chk_cap[511]", "chk_cap[512]", "chk_cap[513]", "chk_cap[514]", "chk_cap[515]",
  "chk_cap[516]", "chk_cap[517]", "chk_cap[518]", "chk_cap[519]", "chk_cap[520]", "chk_cap[552]", "chk_cap[553]", "chk_cap[554]",
  "chk_cap[555]", "chk_cap[556]", "chk_cap[557]", "chk_cap[558]", "chk_cap[559]", "chk_cap[560]", "chk_cap[561]", "chk_cap[562]",
  "chk_cap[563]", "chk_cap[564]", "chk_cap[565]", "chk_cap[566]", "chk_cap[567]", "chk_cap[568]", "chk_cap[569]", "chk_cap[570]",
  "chk_cap[571]", "chk_cap[572]", "chk_cap[573]", "chk_cap[574]", "chk_cap[575]", "chk_cap[600]", "chk_cap[601]", "chk_cap[602]",
  "chk_cap[603]", "chk_cap[604]", "chk_cap[605]", "chk_cap[606]", "chk_cap[607]", "chk_cap[608]", "chk_cap[609]", "chk_cap[610]",
  "chk_cap[611]", "chk_cap[612]", "chk_cap[613]", "chk_cap[614]", "chk_cap[615]", "chk_cap[616]", "chk_cap[617]", "chk_cap[618]",
  "chk_cap[619]", "chk_cap[620]", "chk_cap[621]", "chk_cap[622]", "chk_cap[623]", "chk_cap[624]", "chk_cap[625]", "chk_cap[626]",
  "chk_cap[627]", "chk_cap[628]", "chk_cap[629]", "chk_cap[630]", "chk_cap[631]", "chk_cap[632]", "chk_cap[633]", "chk_cap[634]",
  "chk_cap[635]", "chk_cap[636]", "chk_cap[637]", "chk_cap[638]", "chk_cap[639]", "chk_cap[640]", "chk_cap[641]", "chk_cap[642]",
  "chk_cap[643]", "chk_cap[644]", "chk_cap[645]", "chk_cap[646]", "chk_cap[647]", "chk_cap[648]", "chk_cap[680]", "chk_cap[681]",
  "chk_cap[682]", "chk_cap[683]", "chk_cap[684]", "chk_cap[685]", "chk_cap[686]", "chk_cap[687]", "chk_cap[688]", "chk_cap[689]",
  "chk_cap[690]", "chk_cap[691]", "chk_cap[692]", "chk_cap[693]", "chk_cap[694]", "chk_cap[695]", "chk_cap[696]", "chk_cap[697]",
  "chk_cap[698]", "chk_cap[699]", "chk_cap[700]", "chk_cap[701]", "chk_cap[702]", "chk_cap[703]", "chk_cap[728]", "chk_cap[729]",
  "chk_cap[730]", "chk_cap[731]", "chk_cap[732]", "chk_cap[733]", "chk_cap[734]", "chk_cap[735]", "chk_cap[736]", "chk_cap[737]",
  "chk_cap[738]", "chk_cap[739]", "chk_cap[740]", "chk_cap[741]", "chk_cap[742]", "chk_cap[743]", "chk_cap[744]", "chk_cap[745]",
  "chk_cap[746]", "chk_cap[747]", "chk_cap[748]", "chk_cap[749]", "chk_cap[750]", "chk_cap[751]", "chk_cap[752]", "chk_cap[753]",
  "chk_cap[754]", "chk_cap[755]", "chk_cap[756]", "chk_cap[757]", "chk_cap[758]", "chk_cap[759]", "chk_cap[760]", "chk_cap[761]",
  "chk_cap[762]", "chk_cap[763]", "chk_cap[764]", "chk_cap[765]", "chk_cap[766]", "chk_cap[767]", "chk_cap[768]", "chk_cap[769]",
  "chk_cap[770]", "chk_cap[771]", "chk_cap[772]", "chk_cap[773]", "chk_cap[774]", "chk_cap[775]", "chk_cap[776]", "chk_cap[808]",
  "chk_cap[809]", "chk_cap[810]", "chk_cap[811]", "chk_cap[812]", "chk_cap[813]", "chk_cap[814]", "chk_cap[815]", "chk_cap[816]",
  "chk_cap[817]", "chk_cap[818]", "chk_cap[819]", "chk_cap[820]", "chk_cap[821]", "chk_cap[822]", "chk_cap[823]", "chk_cap[824]",
  "chk_cap[825]", "chk_cap[826]", "chk_cap[827]", "chk_cap[828]", "chk_cap[829]", "chk_cap[830]", "chk_cap[831]", "chk_cap[856]",
  "chk_cap[857]", "chk_cap[858]", "chk_cap[859]", "chk_cap[860]", "chk_cap[861]", "chk_cap[862]", "chk_cap[863]", "chk_cap[864]",
  "chk_cap[865]", "chk_cap[866]", "chk_cap[867]", "chk_cap[868]", "chk_cap[869]", "chk_cap[870]", "chk_cap[871]", "chk_cap[872]",
  "chk_cap[873]", "chk_cap[874]", "chk_cap[875]", "chk_cap[876]", "chk_cap[877]", "chk_cap[878]", "chk_cap[879]", "chk_cap[880]",
  "chk_cap[881]", "chk_cap[882]", "chk_cap[883]", "chk_cap[884]", "chk_cap[885]", "chk_cap[886]", "chk_cap[887]", "chk_cap[888]",
  "chk_cap[889]", "chk_cap[890]", "chk_cap[891]", "chk_cap[892]", "chk_cap[893]", "chk_cap[894]", "chk_cap[895]", "chk_cap[896]",
  "chk_cap[897]", "chk_cap[898]", "chk_cap[899]", "chk_cap[900]", "chk_cap[901]", "chk_cap[902]", "chk_cap[903]", "chk_cap[904]",
  "chk_cap[936]", "chk_cap[937]", "chk_cap[938]", "chk_cap[939]", "chk_cap[940]", "chk_cap[941]", "chk_cap[942]", "chk_cap[943]",
  "chk_cap[944]", "chk_cap[945]", "chk_cap[946]", "chk_cap[947]", "chk_cap[948]", "chk_cap[949]", "chk_cap[950]", "chk_cap[951]",
  "chk_cap[952]", "chk_cap[953]", "chk_cap[954]", "chk_cap[955]", "chk_cap[956]", "chk_cap[957]", "chk_cap[958]", "chk_cap[959]",
  "chk_cap[984]", "chk_cap[985]", "chk_cap[986]", "chk_cap[987]", "chk_cap[988]", "chk_cap[989]", "chk_cap[990]", "chk_cap[991]",
  "chk_cap[992]", "chk_cap[993]", "chk_cap[994]", "chk_cap[995]", "chk_cap[996]", "chk_cap[997]", "chk_cap[998]", "chk_cap[999]",
  "chk_cap[1000]", "chk_cap[1001]", "chk_cap[1002]", "chk_cap[1003]", "chk_cap[1004]", "chk_cap[1005]", "chk_cap[1006]", "chk_cap[1007]",
  "chk_cap[1008]", "chk_cap[1009]", "chk_cap[1010]", "chk_cap[1011]", "chk_cap[1012]", "chk_cap[1013]", "chk_cap[1014]", "chk_cap[1015]",
  "chk_cap[1016]", "chk_cap[1017]", "chk_cap[1018]", "chk_cap[1019]", "chk_cap[1020]", "chk_cap[1021]", "chk_cap[1022]", "chk_cap[1023]",
]
reason = "the low address bits (0 to 8), which always lie inside the base mantissa's window and so never reach the base, the address above the 40-bit physical space (40 to 63), the top mantissa, the permissions and the reserved bits (88 to 127) of a capability play no part in the version check, which compares the color with the version of the granule that holds the allocation's base"

# A hazard request names a 64-byte line, so the interface ignores bits 5:0
# of each port's address.
[[allow]]
what = "unread_input"
names = ["whz_addr[0]", "whz_addr[1]", "whz_addr[2]", "whz_addr[3]", "whz_addr[4]", "whz_addr[5]",
  "whz_addr[40]", "whz_addr[41]", "whz_addr[42]", "whz_addr[43]", "whz_addr[44]", "whz_addr[45]"]
reason = "the write-hazard port announces a write to a 64-byte line, and the byte offset within the line (bits 5:0 of each port's address) takes no part in the overlap with a pending range"
