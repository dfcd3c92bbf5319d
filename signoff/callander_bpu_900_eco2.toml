include = "signoff/callander_bpu_900.limits.toml"
design = "design_900_eco2.json"
# the routed design holds about 35,000 cells and 230,000 fillers, and its DRC and extraction run long
patience = 2

# the patched RTL's synthesized netlist is the reference of the routed netlist's equivalence
[files]
synth = "build/eco2_900/synth/callander_bpu.v"
def = "build/eco2_900/final/callander_bpu.def"
gds = "build/eco2_900/final/callander_bpu.gds"

# against the 900 MHz grade's routed design
[frozen]
start = "build/grade_900/final/callander_bpu.def"
keep = ["ports", "logic", "clock_tree", "outline", "placement", "pins", "pin_order"]
# the registers whose next state ECO 2 and its fixes change, and any cell that their repair resizes or moves;
# the gates and flip-flops that they add are new, so the frozen check does not hold them
# The list is written by eco/frozen_except.py from the comparison (make eco2_900-except), because the cell names
# change with each synthesis.
except = [
  "btb.g_group[0].group.write_enable_q[0]$_SDFF_PP0_", "btb.g_group[0].group.write_enable_q[1]$_SDFF_PP0_", "btb.g_group[0].group.write_enable_q[2]$_SDFF_PP0_", "btb.g_group[0].group.write_enable_q[3]$_SDFF_PP0_", "btb.g_group[0].group.write_entry_q[63]$_DFF_P_", "btb.g_group[0].group.write_gate.gate_cell", "btb.g_group[1].group.write_enable_q[0]$_SDFF_PP0_", "btb.g_group[1].group.write_enable_q[1]$_SDFF_PP0_",
  "btb.g_group[1].group.write_enable_q[2]$_SDFF_PP0_", "btb.g_group[1].group.write_enable_q[3]$_SDFF_PP0_", "btb.g_group[1].group.write_entry_q[63]$_DFF_P_", "btb.g_group[1].group.write_gate.gate_cell", "dir.base.write_enable_q$_SDFF_PP0_", "dir.base.write_gate.gate_cell", "dir.g_tagged[0].table_unit.entry_mask_q[0]$_SDFF_PP1_", "dir.g_tagged[0].table_unit.entry_mask_q[1]$_SDFF_PP1_",
  "dir.g_tagged[0].table_unit.entry_mask_q[2]$_SDFF_PP1_", "dir.g_tagged[0].table_unit.entry_mask_q[3]$_SDFF_PP1_", "dir.g_tagged[0].table_unit.write_gate.gate_cell", "dir.g_tagged[0].table_unit.write_high_q$_SDFF_PP0_", "dir.g_tagged[0].table_unit.write_low_q$_SDFF_PP0_", "dir.g_tagged[0].table_unit.write_value_q[0]$_SDFF_PP0_", "dir.g_tagged[0].table_unit.write_value_q[10]$_SDFF_PP0_", "dir.g_tagged[0].table_unit.write_value_q[11]$_SDFF_PP0_",
  "dir.g_tagged[0].table_unit.write_value_q[12]$_SDFF_PP0_", "dir.g_tagged[0].table_unit.write_value_q[13]$_SDFF_PP0_", "dir.g_tagged[0].table_unit.write_value_q[14]$_SDFF_PP0_", "dir.g_tagged[0].table_unit.write_value_q[15]$_SDFF_PP0_", "dir.g_tagged[0].table_unit.write_value_q[1]$_SDFF_PP0_", "dir.g_tagged[0].table_unit.write_value_q[2]$_SDFF_PP0_", "dir.g_tagged[0].table_unit.write_value_q[3]$_SDFF_PP0_", "dir.g_tagged[0].table_unit.write_value_q[4]$_SDFF_PP0_",
  "dir.g_tagged[0].table_unit.write_value_q[5]$_SDFF_PP0_", "dir.g_tagged[0].table_unit.write_value_q[6]$_SDFF_PP0_", "dir.g_tagged[0].table_unit.write_value_q[7]$_SDFF_PP0_", "dir.g_tagged[0].table_unit.write_value_q[8]$_SDFF_PP0_", "dir.g_tagged[0].table_unit.write_value_q[9]$_SDFF_PP0_", "dir.g_tagged[1].table_unit.entry_mask_q[0]$_SDFF_PP1_", "dir.g_tagged[1].table_unit.entry_mask_q[1]$_SDFF_PP1_", "dir.g_tagged[1].table_unit.entry_mask_q[2]$_SDFF_PP1_",
  "dir.g_tagged[1].table_unit.entry_mask_q[3]$_SDFF_PP1_", "dir.g_tagged[1].table_unit.write_gate.gate_cell", "dir.g_tagged[1].table_unit.write_high_q$_SDFF_PP0_", "dir.g_tagged[1].table_unit.write_low_q$_SDFF_PP0_", "dir.g_tagged[1].table_unit.write_value_q[0]$_SDFF_PP0_", "dir.g_tagged[1].table_unit.write_value_q[10]$_SDFF_PP0_", "dir.g_tagged[1].table_unit.write_value_q[11]$_SDFF_PP0_", "dir.g_tagged[1].table_unit.write_value_q[12]$_SDFF_PP0_",
  "dir.g_tagged[1].table_unit.write_value_q[13]$_SDFF_PP0_", "dir.g_tagged[1].table_unit.write_value_q[14]$_SDFF_PP0_", "dir.g_tagged[1].table_unit.write_value_q[15]$_SDFF_PP0_", "dir.g_tagged[1].table_unit.write_value_q[1]$_SDFF_PP0_", "dir.g_tagged[1].table_unit.write_value_q[2]$_SDFF_PP0_", "dir.g_tagged[1].table_unit.write_value_q[3]$_SDFF_PP0_", "dir.g_tagged[1].table_unit.write_value_q[4]$_SDFF_PP0_", "dir.g_tagged[1].table_unit.write_value_q[5]$_SDFF_PP0_",
  "dir.g_tagged[1].table_unit.write_value_q[6]$_SDFF_PP0_", "dir.g_tagged[1].table_unit.write_value_q[7]$_SDFF_PP0_", "dir.g_tagged[1].table_unit.write_value_q[8]$_SDFF_PP0_", "dir.g_tagged[1].table_unit.write_value_q[9]$_SDFF_PP0_", "dir.g_tagged[2].table_unit.entry_mask_q[0]$_SDFF_PP1_", "dir.g_tagged[2].table_unit.entry_mask_q[1]$_SDFF_PP1_", "dir.g_tagged[2].table_unit.entry_mask_q[2]$_SDFF_PP1_", "dir.g_tagged[2].table_unit.entry_mask_q[3]$_SDFF_PP1_",
  "dir.g_tagged[2].table_unit.write_gate.gate_cell", "dir.g_tagged[2].table_unit.write_high_q$_SDFF_PP0_", "dir.g_tagged[2].table_unit.write_low_q$_SDFF_PP0_", "dir.g_tagged[2].table_unit.write_value_q[0]$_SDFF_PP0_", "dir.g_tagged[2].table_unit.write_value_q[10]$_SDFF_PP0_", "dir.g_tagged[2].table_unit.write_value_q[11]$_SDFF_PP0_", "dir.g_tagged[2].table_unit.write_value_q[12]$_SDFF_PP0_", "dir.g_tagged[2].table_unit.write_value_q[13]$_SDFF_PP0_",
  "dir.g_tagged[2].table_unit.write_value_q[14]$_SDFF_PP0_", "dir.g_tagged[2].table_unit.write_value_q[15]$_SDFF_PP0_", "dir.g_tagged[2].table_unit.write_value_q[1]$_SDFF_PP0_", "dir.g_tagged[2].table_unit.write_value_q[2]$_SDFF_PP0_", "dir.g_tagged[2].table_unit.write_value_q[3]$_SDFF_PP0_", "dir.g_tagged[2].table_unit.write_value_q[4]$_SDFF_PP0_", "dir.g_tagged[2].table_unit.write_value_q[5]$_SDFF_PP0_", "dir.g_tagged[2].table_unit.write_value_q[6]$_SDFF_PP0_",
  "dir.g_tagged[2].table_unit.write_value_q[7]$_SDFF_PP0_", "dir.g_tagged[2].table_unit.write_value_q[8]$_SDFF_PP0_", "dir.g_tagged[2].table_unit.write_value_q[9]$_SDFF_PP0_", "dir.g_tagged[3].table_unit.entry_mask_q[0]$_SDFF_PP1_", "dir.g_tagged[3].table_unit.entry_mask_q[1]$_SDFF_PP1_", "dir.g_tagged[3].table_unit.entry_mask_q[2]$_SDFF_PP1_", "dir.g_tagged[3].table_unit.entry_mask_q[3]$_SDFF_PP1_", "dir.g_tagged[3].table_unit.write_gate.gate_cell",
  "dir.g_tagged[3].table_unit.write_high_q$_SDFF_PP0_", "dir.g_tagged[3].table_unit.write_low_q$_SDFF_PP0_", "dir.g_tagged[3].table_unit.write_value_q[0]$_SDFF_PP0_", "dir.g_tagged[3].table_unit.write_value_q[10]$_SDFF_PP0_", "dir.g_tagged[3].table_unit.write_value_q[11]$_SDFF_PP0_", "dir.g_tagged[3].table_unit.write_value_q[12]$_SDFF_PP0_", "dir.g_tagged[3].table_unit.write_value_q[13]$_SDFF_PP0_", "dir.g_tagged[3].table_unit.write_value_q[14]$_SDFF_PP0_",
  "dir.g_tagged[3].table_unit.write_value_q[15]$_SDFF_PP0_", "dir.g_tagged[3].table_unit.write_value_q[1]$_SDFF_PP0_", "dir.g_tagged[3].table_unit.write_value_q[2]$_SDFF_PP0_", "dir.g_tagged[3].table_unit.write_value_q[3]$_SDFF_PP0_", "dir.g_tagged[3].table_unit.write_value_q[4]$_SDFF_PP0_", "dir.g_tagged[3].table_unit.write_value_q[5]$_SDFF_PP0_", "dir.g_tagged[3].table_unit.write_value_q[6]$_SDFF_PP0_", "dir.g_tagged[3].table_unit.write_value_q[7]$_SDFF_PP0_",
  "dir.g_tagged[3].table_unit.write_value_q[8]$_SDFF_PP0_", "dir.g_tagged[3].table_unit.write_value_q[9]$_SDFF_PP0_", "ring.busy_copy$_SDFFE_PP1P_", "ring.core_side.acknowledge$_SDFFE_PP0P_", "ring.core_side.counter[4].gate.gate_cell", "ring.core_side.snapshot[0]$_SDFF_PP0_", "ring.core_side.snapshot[100]$_SDFF_PP0_", "ring.core_side.snapshot[101]$_SDFF_PP0_",
  "ring.core_side.snapshot[102]$_SDFF_PP0_", "ring.core_side.snapshot[103]$_SDFF_PP0_", "ring.core_side.snapshot[104]$_SDFF_PP0_", "ring.core_side.snapshot[105]$_SDFF_PP0_", "ring.core_side.snapshot[106]$_SDFF_PP0_", "ring.core_side.snapshot[107]$_SDFF_PP0_", "ring.core_side.snapshot[108]$_SDFF_PP0_", "ring.core_side.snapshot[109]$_SDFF_PP0_",
  "ring.core_side.snapshot[10]$_SDFF_PP0_", "ring.core_side.snapshot[110]$_SDFF_PP0_", "ring.core_side.snapshot[111]$_SDFF_PP0_", "ring.core_side.snapshot[112]$_SDFF_PP0_", "ring.core_side.snapshot[113]$_SDFF_PP0_", "ring.core_side.snapshot[114]$_SDFF_PP0_", "ring.core_side.snapshot[115]$_SDFF_PP0_", "ring.core_side.snapshot[116]$_SDFF_PP0_",
  "ring.core_side.snapshot[117]$_SDFF_PP0_", "ring.core_side.snapshot[118]$_SDFF_PP0_", "ring.core_side.snapshot[119]$_SDFF_PP0_", "ring.core_side.snapshot[11]$_SDFF_PP0_", "ring.core_side.snapshot[120]$_SDFF_PP0_", "ring.core_side.snapshot[121]$_SDFF_PP0_", "ring.core_side.snapshot[122]$_SDFF_PP0_", "ring.core_side.snapshot[123]$_SDFF_PP0_",
  "ring.core_side.snapshot[124]$_SDFF_PP0_", "ring.core_side.snapshot[125]$_SDFF_PP0_", "ring.core_side.snapshot[126]$_SDFF_PP0_", "ring.core_side.snapshot[127]$_SDFF_PP0_", "ring.core_side.snapshot[128]$_SDFF_PP0_", "ring.core_side.snapshot[129]$_SDFF_PP0_", "ring.core_side.snapshot[12]$_SDFF_PP0_", "ring.core_side.snapshot[130]$_SDFF_PP0_",
  "ring.core_side.snapshot[131]$_SDFF_PP0_", "ring.core_side.snapshot[132]$_SDFF_PP0_", "ring.core_side.snapshot[133]$_SDFF_PP0_", "ring.core_side.snapshot[134]$_SDFF_PP0_", "ring.core_side.snapshot[135]$_SDFF_PP0_", "ring.core_side.snapshot[136]$_SDFF_PP0_", "ring.core_side.snapshot[137]$_SDFF_PP0_", "ring.core_side.snapshot[138]$_SDFF_PP0_",
  "ring.core_side.snapshot[139]$_SDFF_PP0_", "ring.core_side.snapshot[13]$_SDFF_PP0_", "ring.core_side.snapshot[140]$_SDFF_PP0_", "ring.core_side.snapshot[141]$_SDFF_PP0_", "ring.core_side.snapshot[142]$_SDFF_PP0_", "ring.core_side.snapshot[143]$_SDFF_PP0_", "ring.core_side.snapshot[144]$_SDFF_PP0_", "ring.core_side.snapshot[145]$_SDFF_PP0_",
  "ring.core_side.snapshot[146]$_SDFF_PP0_", "ring.core_side.snapshot[147]$_SDFF_PP0_", "ring.core_side.snapshot[148]$_SDFF_PP0_", "ring.core_side.snapshot[149]$_SDFF_PP0_", "ring.core_side.snapshot[14]$_SDFF_PP0_", "ring.core_side.snapshot[150]$_SDFF_PP0_", "ring.core_side.snapshot[151]$_SDFF_PP0_", "ring.core_side.snapshot[152]$_SDFF_PP0_",
  "ring.core_side.snapshot[153]$_SDFF_PP0_", "ring.core_side.snapshot[154]$_SDFF_PP0_", "ring.core_side.snapshot[155]$_SDFF_PP0_", "ring.core_side.snapshot[156]$_SDFF_PP0_", "ring.core_side.snapshot[157]$_SDFF_PP0_", "ring.core_side.snapshot[158]$_SDFF_PP0_", "ring.core_side.snapshot[159]$_SDFF_PP0_", "ring.core_side.snapshot[15]$_SDFF_PP0_",
  "ring.core_side.snapshot[160]$_SDFF_PP0_", "ring.core_side.snapshot[161]$_SDFF_PP0_", "ring.core_side.snapshot[162]$_SDFF_PP0_", "ring.core_side.snapshot[163]$_SDFF_PP0_", "ring.core_side.snapshot[164]$_SDFF_PP0_", "ring.core_side.snapshot[165]$_SDFF_PP0_", "ring.core_side.snapshot[166]$_SDFF_PP0_", "ring.core_side.snapshot[167]$_SDFF_PP0_",
  "ring.core_side.snapshot[168]$_SDFF_PP0_", "ring.core_side.snapshot[169]$_SDFF_PP0_", "ring.core_side.snapshot[16]$_SDFF_PP0_", "ring.core_side.snapshot[170]$_SDFF_PP0_", "ring.core_side.snapshot[171]$_SDFF_PP0_", "ring.core_side.snapshot[172]$_SDFF_PP0_", "ring.core_side.snapshot[173]$_SDFF_PP0_", "ring.core_side.snapshot[174]$_SDFF_PP0_",
  "ring.core_side.snapshot[175]$_SDFF_PP0_", "ring.core_side.snapshot[176]$_SDFF_PP0_", "ring.core_side.snapshot[177]$_SDFF_PP0_", "ring.core_side.snapshot[178]$_SDFF_PP0_", "ring.core_side.snapshot[179]$_SDFF_PP0_", "ring.core_side.snapshot[17]$_SDFF_PP0_", "ring.core_side.snapshot[180]$_SDFF_PP0_", "ring.core_side.snapshot[181]$_SDFF_PP0_",
  "ring.core_side.snapshot[182]$_SDFF_PP0_", "ring.core_side.snapshot[183]$_SDFF_PP0_", "ring.core_side.snapshot[184]$_SDFF_PP0_", "ring.core_side.snapshot[185]$_SDFF_PP0_", "ring.core_side.snapshot[186]$_SDFF_PP0_", "ring.core_side.snapshot[187]$_SDFF_PP0_", "ring.core_side.snapshot[188]$_SDFF_PP0_", "ring.core_side.snapshot[189]$_SDFF_PP0_",
  "ring.core_side.snapshot[18]$_SDFF_PP0_", "ring.core_side.snapshot[190]$_SDFF_PP0_", "ring.core_side.snapshot[191]$_SDFF_PP0_", "ring.core_side.snapshot[192]$_SDFF_PP0_", "ring.core_side.snapshot[193]$_SDFF_PP0_", "ring.core_side.snapshot[194]$_SDFF_PP0_", "ring.core_side.snapshot[195]$_SDFF_PP0_", "ring.core_side.snapshot[196]$_SDFF_PP0_",
  "ring.core_side.snapshot[197]$_SDFF_PP0_", "ring.core_side.snapshot[198]$_SDFF_PP0_", "ring.core_side.snapshot[199]$_SDFF_PP0_", "ring.core_side.snapshot[19]$_SDFF_PP0_", "ring.core_side.snapshot[1]$_SDFF_PP0_", "ring.core_side.snapshot[200]$_SDFF_PP0_", "ring.core_side.snapshot[201]$_SDFF_PP0_", "ring.core_side.snapshot[202]$_SDFF_PP0_",
  "ring.core_side.snapshot[203]$_SDFF_PP0_", "ring.core_side.snapshot[204]$_SDFF_PP0_", "ring.core_side.snapshot[205]$_SDFF_PP0_", "ring.core_side.snapshot[206]$_SDFF_PP0_", "ring.core_side.snapshot[207]$_SDFF_PP0_", "ring.core_side.snapshot[208]$_SDFF_PP0_", "ring.core_side.snapshot[209]$_SDFF_PP0_", "ring.core_side.snapshot[20]$_SDFF_PP0_",
  "ring.core_side.snapshot[210]$_SDFF_PP0_", "ring.core_side.snapshot[211]$_SDFF_PP0_", "ring.core_side.snapshot[212]$_SDFF_PP0_", "ring.core_side.snapshot[213]$_SDFF_PP0_", "ring.core_side.snapshot[214]$_SDFF_PP0_", "ring.core_side.snapshot[215]$_SDFF_PP0_", "ring.core_side.snapshot[216]$_SDFF_PP0_", "ring.core_side.snapshot[217]$_SDFF_PP0_",
  "ring.core_side.snapshot[218]$_SDFF_PP0_", "ring.core_side.snapshot[219]$_SDFF_PP0_", "ring.core_side.snapshot[21]$_SDFF_PP0_", "ring.core_side.snapshot[220]$_SDFF_PP0_", "ring.core_side.snapshot[221]$_SDFF_PP0_", "ring.core_side.snapshot[222]$_SDFF_PP0_", "ring.core_side.snapshot[223]$_SDFF_PP0_", "ring.core_side.snapshot[224]$_SDFF_PP0_",
  "ring.core_side.snapshot[225]$_SDFF_PP0_", "ring.core_side.snapshot[226]$_SDFF_PP0_", "ring.core_side.snapshot[227]$_SDFF_PP0_", "ring.core_side.snapshot[228]$_SDFF_PP0_", "ring.core_side.snapshot[229]$_SDFF_PP0_", "ring.core_side.snapshot[22]$_SDFF_PP0_", "ring.core_side.snapshot[230]$_SDFF_PP0_", "ring.core_side.snapshot[231]$_SDFF_PP0_",
  "ring.core_side.snapshot[232]$_SDFF_PP0_", "ring.core_side.snapshot[233]$_SDFF_PP0_", "ring.core_side.snapshot[234]$_SDFF_PP0_", "ring.core_side.snapshot[235]$_SDFF_PP0_", "ring.core_side.snapshot[236]$_SDFF_PP0_", "ring.core_side.snapshot[237]$_SDFF_PP0_", "ring.core_side.snapshot[238]$_SDFF_PP0_", "ring.core_side.snapshot[239]$_SDFF_PP0_",
  "ring.core_side.snapshot[23]$_SDFF_PP0_", "ring.core_side.snapshot[240]$_SDFF_PP0_", "ring.core_side.snapshot[241]$_SDFF_PP0_", "ring.core_side.snapshot[242]$_SDFF_PP0_", "ring.core_side.snapshot[243]$_SDFF_PP0_", "ring.core_side.snapshot[244]$_SDFF_PP0_", "ring.core_side.snapshot[245]$_SDFF_PP0_", "ring.core_side.snapshot[246]$_SDFF_PP0_",
  "ring.core_side.snapshot[247]$_SDFF_PP0_", "ring.core_side.snapshot[248]$_SDFF_PP0_", "ring.core_side.snapshot[249]$_SDFF_PP0_", "ring.core_side.snapshot[24]$_SDFF_PP0_", "ring.core_side.snapshot[250]$_SDFF_PP0_", "ring.core_side.snapshot[251]$_SDFF_PP0_", "ring.core_side.snapshot[252]$_SDFF_PP0_", "ring.core_side.snapshot[253]$_SDFF_PP0_",
  "ring.core_side.snapshot[254]$_SDFF_PP0_", "ring.core_side.snapshot[255]$_SDFF_PP0_", "ring.core_side.snapshot[25]$_SDFF_PP0_", "ring.core_side.snapshot[26]$_SDFF_PP0_", "ring.core_side.snapshot[27]$_SDFF_PP0_", "ring.core_side.snapshot[28]$_SDFF_PP0_", "ring.core_side.snapshot[29]$_SDFF_PP0_", "ring.core_side.snapshot[2]$_SDFF_PP0_",
  "ring.core_side.snapshot[30]$_SDFF_PP0_", "ring.core_side.snapshot[31]$_SDFF_PP0_", "ring.core_side.snapshot[32]$_SDFF_PP0_", "ring.core_side.snapshot[33]$_SDFF_PP0_", "ring.core_side.snapshot[34]$_SDFF_PP0_", "ring.core_side.snapshot[35]$_SDFF_PP0_", "ring.core_side.snapshot[36]$_SDFF_PP0_", "ring.core_side.snapshot[37]$_SDFF_PP0_",
  "ring.core_side.snapshot[38]$_SDFF_PP0_", "ring.core_side.snapshot[39]$_SDFF_PP0_", "ring.core_side.snapshot[3]$_SDFF_PP0_", "ring.core_side.snapshot[40]$_SDFF_PP0_", "ring.core_side.snapshot[41]$_SDFF_PP0_", "ring.core_side.snapshot[42]$_SDFF_PP0_", "ring.core_side.snapshot[43]$_SDFF_PP0_", "ring.core_side.snapshot[44]$_SDFF_PP0_",
  "ring.core_side.snapshot[45]$_SDFF_PP0_", "ring.core_side.snapshot[46]$_SDFF_PP0_", "ring.core_side.snapshot[47]$_SDFF_PP0_", "ring.core_side.snapshot[48]$_SDFF_PP0_", "ring.core_side.snapshot[49]$_SDFF_PP0_", "ring.core_side.snapshot[4]$_SDFF_PP0_", "ring.core_side.snapshot[50]$_SDFF_PP0_", "ring.core_side.snapshot[51]$_SDFF_PP0_",
  "ring.core_side.snapshot[52]$_SDFF_PP0_", "ring.core_side.snapshot[53]$_SDFF_PP0_", "ring.core_side.snapshot[54]$_SDFF_PP0_", "ring.core_side.snapshot[55]$_SDFF_PP0_", "ring.core_side.snapshot[56]$_SDFF_PP0_", "ring.core_side.snapshot[57]$_SDFF_PP0_", "ring.core_side.snapshot[58]$_SDFF_PP0_", "ring.core_side.snapshot[59]$_SDFF_PP0_",
  "ring.core_side.snapshot[5]$_SDFF_PP0_", "ring.core_side.snapshot[60]$_SDFF_PP0_", "ring.core_side.snapshot[61]$_SDFF_PP0_", "ring.core_side.snapshot[62]$_SDFF_PP0_", "ring.core_side.snapshot[63]$_SDFF_PP0_", "ring.core_side.snapshot[64]$_SDFF_PP0_", "ring.core_side.snapshot[65]$_SDFF_PP0_", "ring.core_side.snapshot[66]$_SDFF_PP0_",
  "ring.core_side.snapshot[67]$_SDFF_PP0_", "ring.core_side.snapshot[68]$_SDFF_PP0_", "ring.core_side.snapshot[69]$_SDFF_PP0_", "ring.core_side.snapshot[6]$_SDFF_PP0_", "ring.core_side.snapshot[70]$_SDFF_PP0_", "ring.core_side.snapshot[71]$_SDFF_PP0_", "ring.core_side.snapshot[72]$_SDFF_PP0_", "ring.core_side.snapshot[73]$_SDFF_PP0_",
  "ring.core_side.snapshot[74]$_SDFF_PP0_", "ring.core_side.snapshot[75]$_SDFF_PP0_", "ring.core_side.snapshot[76]$_SDFF_PP0_", "ring.core_side.snapshot[77]$_SDFF_PP0_", "ring.core_side.snapshot[78]$_SDFF_PP0_", "ring.core_side.snapshot[79]$_SDFF_PP0_", "ring.core_side.snapshot[7]$_SDFF_PP0_", "ring.core_side.snapshot[80]$_SDFF_PP0_",
  "ring.core_side.snapshot[81]$_SDFF_PP0_", "ring.core_side.snapshot[82]$_SDFF_PP0_", "ring.core_side.snapshot[83]$_SDFF_PP0_", "ring.core_side.snapshot[84]$_SDFF_PP0_", "ring.core_side.snapshot[85]$_SDFF_PP0_", "ring.core_side.snapshot[86]$_SDFF_PP0_", "ring.core_side.snapshot[87]$_SDFF_PP0_", "ring.core_side.snapshot[88]$_SDFF_PP0_",
  "ring.core_side.snapshot[89]$_SDFF_PP0_", "ring.core_side.snapshot[8]$_SDFF_PP0_", "ring.core_side.snapshot[90]$_SDFF_PP0_", "ring.core_side.snapshot[91]$_SDFF_PP0_", "ring.core_side.snapshot[92]$_SDFF_PP0_", "ring.core_side.snapshot[93]$_SDFF_PP0_", "ring.core_side.snapshot[94]$_SDFF_PP0_", "ring.core_side.snapshot[95]$_SDFF_PP0_",
  "ring.core_side.snapshot[96]$_SDFF_PP0_", "ring.core_side.snapshot[97]$_SDFF_PP0_", "ring.core_side.snapshot[98]$_SDFF_PP0_", "ring.core_side.snapshot[99]$_SDFF_PP0_", "ring.core_side.snapshot[9]$_SDFF_PP0_", "ring.core_side.snapshot_gate.gate_cell", "ring.counter_copy[0]$_SDFFE_PP0P_", "ring.counter_copy[100]$_SDFFE_PP0P_",
  "ring.counter_copy[101]$_SDFFE_PP0P_", "ring.counter_copy[102]$_SDFFE_PP0P_", "ring.counter_copy[103]$_SDFFE_PP0P_", "ring.counter_copy[104]$_SDFFE_PP0P_", "ring.counter_copy[105]$_SDFFE_PP0P_", "ring.counter_copy[106]$_SDFFE_PP0P_", "ring.counter_copy[107]$_SDFFE_PP0P_", "ring.counter_copy[108]$_SDFFE_PP0P_",
  "ring.counter_copy[109]$_SDFFE_PP0P_", "ring.counter_copy[10]$_SDFFE_PP0P_", "ring.counter_copy[110]$_SDFFE_PP0P_", "ring.counter_copy[111]$_SDFFE_PP0P_", "ring.counter_copy[112]$_SDFFE_PP0P_", "ring.counter_copy[113]$_SDFFE_PP0P_", "ring.counter_copy[114]$_SDFFE_PP0P_", "ring.counter_copy[115]$_SDFFE_PP0P_",
  "ring.counter_copy[116]$_SDFFE_PP0P_", "ring.counter_copy[117]$_SDFFE_PP0P_", "ring.counter_copy[118]$_SDFFE_PP0P_", "ring.counter_copy[119]$_SDFFE_PP0P_", "ring.counter_copy[11]$_SDFFE_PP0P_", "ring.counter_copy[120]$_SDFFE_PP0P_", "ring.counter_copy[121]$_SDFFE_PP0P_", "ring.counter_copy[122]$_SDFFE_PP0P_",
  "ring.counter_copy[123]$_SDFFE_PP0P_", "ring.counter_copy[124]$_SDFFE_PP0P_", "ring.counter_copy[125]$_SDFFE_PP0P_", "ring.counter_copy[126]$_SDFFE_PP0P_", "ring.counter_copy[127]$_SDFFE_PP0P_", "ring.counter_copy[128]$_SDFFE_PP0P_", "ring.counter_copy[129]$_SDFFE_PP0P_", "ring.counter_copy[12]$_SDFFE_PP0P_",
  "ring.counter_copy[130]$_SDFFE_PP0P_", "ring.counter_copy[131]$_SDFFE_PP0P_", "ring.counter_copy[132]$_SDFFE_PP0P_", "ring.counter_copy[133]$_SDFFE_PP0P_", "ring.counter_copy[134]$_SDFFE_PP0P_", "ring.counter_copy[135]$_SDFFE_PP0P_", "ring.counter_copy[136]$_SDFFE_PP0P_", "ring.counter_copy[137]$_SDFFE_PP0P_",
  "ring.counter_copy[138]$_SDFFE_PP0P_", "ring.counter_copy[139]$_SDFFE_PP0P_", "ring.counter_copy[13]$_SDFFE_PP0P_", "ring.counter_copy[140]$_SDFFE_PP0P_", "ring.counter_copy[141]$_SDFFE_PP0P_", "ring.counter_copy[142]$_SDFFE_PP0P_", "ring.counter_copy[143]$_SDFFE_PP0P_", "ring.counter_copy[144]$_SDFFE_PP0P_",
  "ring.counter_copy[145]$_SDFFE_PP0P_", "ring.counter_copy[146]$_SDFFE_PP0P_", "ring.counter_copy[147]$_SDFFE_PP0P_", "ring.counter_copy[148]$_SDFFE_PP0P_", "ring.counter_copy[149]$_SDFFE_PP0P_", "ring.counter_copy[14]$_SDFFE_PP0P_", "ring.counter_copy[150]$_SDFFE_PP0P_", "ring.counter_copy[151]$_SDFFE_PP0P_",
  "ring.counter_copy[152]$_SDFFE_PP0P_", "ring.counter_copy[153]$_SDFFE_PP0P_", "ring.counter_copy[154]$_SDFFE_PP0P_", "ring.counter_copy[155]$_SDFFE_PP0P_", "ring.counter_copy[156]$_SDFFE_PP0P_", "ring.counter_copy[157]$_SDFFE_PP0P_", "ring.counter_copy[158]$_SDFFE_PP0P_", "ring.counter_copy[159]$_SDFFE_PP0P_",
  "ring.counter_copy[15]$_SDFFE_PP0P_", "ring.counter_copy[160]$_SDFFE_PP0P_", "ring.counter_copy[161]$_SDFFE_PP0P_", "ring.counter_copy[162]$_SDFFE_PP0P_", "ring.counter_copy[163]$_SDFFE_PP0P_", "ring.counter_copy[164]$_SDFFE_PP0P_", "ring.counter_copy[165]$_SDFFE_PP0P_", "ring.counter_copy[166]$_SDFFE_PP0P_",
  "ring.counter_copy[167]$_SDFFE_PP0P_", "ring.counter_copy[168]$_SDFFE_PP0P_", "ring.counter_copy[169]$_SDFFE_PP0P_", "ring.counter_copy[16]$_SDFFE_PP0P_", "ring.counter_copy[170]$_SDFFE_PP0P_", "ring.counter_copy[171]$_SDFFE_PP0P_", "ring.counter_copy[172]$_SDFFE_PP0P_", "ring.counter_copy[173]$_SDFFE_PP0P_",
  "ring.counter_copy[174]$_SDFFE_PP0P_", "ring.counter_copy[175]$_SDFFE_PP0P_", "ring.counter_copy[176]$_SDFFE_PP0P_", "ring.counter_copy[177]$_SDFFE_PP0P_", "ring.counter_copy[178]$_SDFFE_PP0P_", "ring.counter_copy[179]$_SDFFE_PP0P_", "ring.counter_copy[17]$_SDFFE_PP0P_", "ring.counter_copy[180]$_SDFFE_PP0P_",
  "ring.counter_copy[181]$_SDFFE_PP0P_", "ring.counter_copy[182]$_SDFFE_PP0P_", "ring.counter_copy[183]$_SDFFE_PP0P_", "ring.counter_copy[184]$_SDFFE_PP0P_", "ring.counter_copy[185]$_SDFFE_PP0P_", "ring.counter_copy[186]$_SDFFE_PP0P_", "ring.counter_copy[187]$_SDFFE_PP0P_", "ring.counter_copy[188]$_SDFFE_PP0P_",
  "ring.counter_copy[189]$_SDFFE_PP0P_", "ring.counter_copy[18]$_SDFFE_PP0P_", "ring.counter_copy[190]$_SDFFE_PP0P_", "ring.counter_copy[191]$_SDFFE_PP0P_", "ring.counter_copy[192]$_SDFFE_PP0P_", "ring.counter_copy[193]$_SDFFE_PP0P_", "ring.counter_copy[194]$_SDFFE_PP0P_", "ring.counter_copy[195]$_SDFFE_PP0P_",
  "ring.counter_copy[196]$_SDFFE_PP0P_", "ring.counter_copy[197]$_SDFFE_PP0P_", "ring.counter_copy[198]$_SDFFE_PP0P_", "ring.counter_copy[199]$_SDFFE_PP0P_", "ring.counter_copy[19]$_SDFFE_PP0P_", "ring.counter_copy[1]$_SDFFE_PP0P_", "ring.counter_copy[200]$_SDFFE_PP0P_", "ring.counter_copy[201]$_SDFFE_PP0P_",
  "ring.counter_copy[202]$_SDFFE_PP0P_", "ring.counter_copy[203]$_SDFFE_PP0P_", "ring.counter_copy[204]$_SDFFE_PP0P_", "ring.counter_copy[205]$_SDFFE_PP0P_", "ring.counter_copy[206]$_SDFFE_PP0P_", "ring.counter_copy[207]$_SDFFE_PP0P_", "ring.counter_copy[208]$_SDFFE_PP0P_", "ring.counter_copy[209]$_SDFFE_PP0P_",
  "ring.counter_copy[20]$_SDFFE_PP0P_", "ring.counter_copy[210]$_SDFFE_PP0P_", "ring.counter_copy[211]$_SDFFE_PP0P_", "ring.counter_copy[212]$_SDFFE_PP0P_", "ring.counter_copy[213]$_SDFFE_PP0P_", "ring.counter_copy[214]$_SDFFE_PP0P_", "ring.counter_copy[215]$_SDFFE_PP0P_", "ring.counter_copy[216]$_SDFFE_PP0P_",
  "ring.counter_copy[217]$_SDFFE_PP0P_", "ring.counter_copy[218]$_SDFFE_PP0P_", "ring.counter_copy[219]$_SDFFE_PP0P_", "ring.counter_copy[21]$_SDFFE_PP0P_", "ring.counter_copy[220]$_SDFFE_PP0P_", "ring.counter_copy[221]$_SDFFE_PP0P_", "ring.counter_copy[222]$_SDFFE_PP0P_", "ring.counter_copy[223]$_SDFFE_PP0P_",
  "ring.counter_copy[224]$_SDFFE_PP0P_", "ring.counter_copy[225]$_SDFFE_PP0P_", "ring.counter_copy[226]$_SDFFE_PP0P_", "ring.counter_copy[227]$_SDFFE_PP0P_", "ring.counter_copy[228]$_SDFFE_PP0P_", "ring.counter_copy[229]$_SDFFE_PP0P_", "ring.counter_copy[22]$_SDFFE_PP0P_", "ring.counter_copy[230]$_SDFFE_PP0P_",
  "ring.counter_copy[231]$_SDFFE_PP0P_", "ring.counter_copy[232]$_SDFFE_PP0P_", "ring.counter_copy[233]$_SDFFE_PP0P_", "ring.counter_copy[234]$_SDFFE_PP0P_", "ring.counter_copy[235]$_SDFFE_PP0P_", "ring.counter_copy[236]$_SDFFE_PP0P_", "ring.counter_copy[237]$_SDFFE_PP0P_", "ring.counter_copy[238]$_SDFFE_PP0P_",
  "ring.counter_copy[239]$_SDFFE_PP0P_", "ring.counter_copy[23]$_SDFFE_PP0P_", "ring.counter_copy[240]$_SDFFE_PP0P_", "ring.counter_copy[241]$_SDFFE_PP0P_", "ring.counter_copy[242]$_SDFFE_PP0P_", "ring.counter_copy[243]$_SDFFE_PP0P_", "ring.counter_copy[244]$_SDFFE_PP0P_", "ring.counter_copy[245]$_SDFFE_PP0P_",
  "ring.counter_copy[246]$_SDFFE_PP0P_", "ring.counter_copy[247]$_SDFFE_PP0P_", "ring.counter_copy[248]$_SDFFE_PP0P_", "ring.counter_copy[249]$_SDFFE_PP0P_", "ring.counter_copy[24]$_SDFFE_PP0P_", "ring.counter_copy[250]$_SDFFE_PP0P_", "ring.counter_copy[251]$_SDFFE_PP0P_", "ring.counter_copy[252]$_SDFFE_PP0P_",
  "ring.counter_copy[253]$_SDFFE_PP0P_", "ring.counter_copy[254]$_SDFFE_PP0P_", "ring.counter_copy[255]$_SDFFE_PP0P_", "ring.counter_copy[25]$_SDFFE_PP0P_", "ring.counter_copy[26]$_SDFFE_PP0P_", "ring.counter_copy[27]$_SDFFE_PP0P_", "ring.counter_copy[28]$_SDFFE_PP0P_", "ring.counter_copy[29]$_SDFFE_PP0P_",
  "ring.counter_copy[2]$_SDFFE_PP0P_", "ring.counter_copy[30]$_SDFFE_PP0P_", "ring.counter_copy[31]$_SDFFE_PP0P_", "ring.counter_copy[32]$_SDFFE_PP0P_", "ring.counter_copy[33]$_SDFFE_PP0P_", "ring.counter_copy[34]$_SDFFE_PP0P_", "ring.counter_copy[35]$_SDFFE_PP0P_", "ring.counter_copy[36]$_SDFFE_PP0P_",
  "ring.counter_copy[37]$_SDFFE_PP0P_", "ring.counter_copy[38]$_SDFFE_PP0P_", "ring.counter_copy[39]$_SDFFE_PP0P_", "ring.counter_copy[3]$_SDFFE_PP0P_", "ring.counter_copy[40]$_SDFFE_PP0P_", "ring.counter_copy[41]$_SDFFE_PP0P_", "ring.counter_copy[42]$_SDFFE_PP0P_", "ring.counter_copy[43]$_SDFFE_PP0P_",
  "ring.counter_copy[44]$_SDFFE_PP0P_", "ring.counter_copy[45]$_SDFFE_PP0P_", "ring.counter_copy[46]$_SDFFE_PP0P_", "ring.counter_copy[47]$_SDFFE_PP0P_", "ring.counter_copy[48]$_SDFFE_PP0P_", "ring.counter_copy[49]$_SDFFE_PP0P_", "ring.counter_copy[4]$_SDFFE_PP0P_", "ring.counter_copy[50]$_SDFFE_PP0P_",
  "ring.counter_copy[51]$_SDFFE_PP0P_", "ring.counter_copy[52]$_SDFFE_PP0P_", "ring.counter_copy[53]$_SDFFE_PP0P_", "ring.counter_copy[54]$_SDFFE_PP0P_", "ring.counter_copy[55]$_SDFFE_PP0P_", "ring.counter_copy[56]$_SDFFE_PP0P_", "ring.counter_copy[57]$_SDFFE_PP0P_", "ring.counter_copy[58]$_SDFFE_PP0P_",
  "ring.counter_copy[59]$_SDFFE_PP0P_", "ring.counter_copy[5]$_SDFFE_PP0P_", "ring.counter_copy[60]$_SDFFE_PP0P_", "ring.counter_copy[61]$_SDFFE_PP0P_", "ring.counter_copy[62]$_SDFFE_PP0P_", "ring.counter_copy[63]$_SDFFE_PP0P_", "ring.counter_copy[64]$_SDFFE_PP0P_", "ring.counter_copy[65]$_SDFFE_PP0P_",
  "ring.counter_copy[66]$_SDFFE_PP0P_", "ring.counter_copy[67]$_SDFFE_PP0P_", "ring.counter_copy[68]$_SDFFE_PP0P_", "ring.counter_copy[69]$_SDFFE_PP0P_", "ring.counter_copy[6]$_SDFFE_PP0P_", "ring.counter_copy[70]$_SDFFE_PP0P_", "ring.counter_copy[71]$_SDFFE_PP0P_", "ring.counter_copy[72]$_SDFFE_PP0P_",
  "ring.counter_copy[73]$_SDFFE_PP0P_", "ring.counter_copy[74]$_SDFFE_PP0P_", "ring.counter_copy[75]$_SDFFE_PP0P_", "ring.counter_copy[76]$_SDFFE_PP0P_", "ring.counter_copy[77]$_SDFFE_PP0P_", "ring.counter_copy[78]$_SDFFE_PP0P_", "ring.counter_copy[79]$_SDFFE_PP0P_", "ring.counter_copy[7]$_SDFFE_PP0P_",
  "ring.counter_copy[80]$_SDFFE_PP0P_", "ring.counter_copy[81]$_SDFFE_PP0P_", "ring.counter_copy[82]$_SDFFE_PP0P_", "ring.counter_copy[83]$_SDFFE_PP0P_", "ring.counter_copy[84]$_SDFFE_PP0P_", "ring.counter_copy[85]$_SDFFE_PP0P_", "ring.counter_copy[86]$_SDFFE_PP0P_", "ring.counter_copy[87]$_SDFFE_PP0P_",
  "ring.counter_copy[88]$_SDFFE_PP0P_", "ring.counter_copy[89]$_SDFFE_PP0P_", "ring.counter_copy[8]$_SDFFE_PP0P_", "ring.counter_copy[90]$_SDFFE_PP0P_", "ring.counter_copy[91]$_SDFFE_PP0P_", "ring.counter_copy[92]$_SDFFE_PP0P_", "ring.counter_copy[93]$_SDFFE_PP0P_", "ring.counter_copy[94]$_SDFFE_PP0P_",
  "ring.counter_copy[95]$_SDFFE_PP0P_", "ring.counter_copy[96]$_SDFFE_PP0P_", "ring.counter_copy[97]$_SDFFE_PP0P_", "ring.counter_copy[98]$_SDFFE_PP0P_", "ring.counter_copy[99]$_SDFFE_PP0P_", "ring.counter_copy[9]$_SDFFE_PP0P_", "ring.ring_out_data[0]$_DFF_P_", "side.write_enable_q$_SDFF_PP0_",
  "side.write_gate.gate_cell", "update.drops_q[0]$_SDFFE_PP0P_", "update.owed_q[0]$_SDFF_PP0_", "update.owed_q[1]$_SDFF_PP0_", "update.retire_stale_q$_SDFF_PP0_", "update.stale_q[0]$_SDFFE_PP0P_", "update.stale_q[1]$_SDFFE_PP0P_", "update.stale_q[2]$_SDFFE_PP0P_",
  "update.victim_q[0]$_SDFFE_PP0P_", "update.victim_q[1]$_SDFFE_PP0P_", "update.victim_q[2]$_SDFFE_PP0P_"
]
reason = "ECO 2 sets the ring node's busy copy during a ring reset and ORs the launched-but-unacknowledged flush toggle into STATUS[0], and its training and snapshot fixes gate training with the new stale count, add the target buffer removal, free the acknowledge and the snapshot from the core reset and take the node's copies from the second exchange, so every register that these feed takes new next-state logic (the list is the comparison's)"

# register files, with the project's own models on the LEF pins
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["rtl/models/fakeregfile_32x46.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/callander_bpu_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/callander_bpu_900.sdc"]

# resets
# Shift mode leaves scan_en free, and the crossing check takes it as 0 there, so each functional crossing
# is found in both modes.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "asynchronous core reset pin, sampled by the two-stage chain core_reset on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func", "shift"]
reason = "asynchronous ring reset pin, sampled by the two-stage chain ring_reset on ring_clk"

[[crossing]]
scheme = "reset"
from = ["core_reset.second*"]
modes = ["func", "shift"]
reason = "synchronized core reset, read on ring_clk through ring.core_reset_sync as the core-in-reset flag"

# register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["ring.request*"]
modes = ["func", "shift"]
reason = "request toggle of the control bundle, into ring.core_side.request_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["ring.core_side.acknowledge*"]
modes = ["func", "shift"]
reason = "acknowledge toggle of the counter snapshot, into ring.acknowledge_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["ring.sent_control*", "ring.sent_flush*", "ring.sent_fresh*", "ring.sent_live*"]
modes = ["func", "shift"]
reason = "control bundle, held from the request toggle until its acknowledge and taken on clk when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["ring.core_side.snapshot*"]
modes = ["func", "shift"]
reason = "counter snapshot and flush busy flag, loaded on clk only in an exchange of the loop (the synchronized request differs from the acknowledge, which follows it in a core reset too), so held from the acknowledge toggle until the next request, and taken on ring_clk when the synchronized acknowledge equals the request, from the second exchange after a ring reset"

# insertion delay of the core clock, the specification's 350 ps
[[goal]]
figure = "clock_latency_ns"
max = 0.350

# inputs that the design reads nowhere, as the interface specification lists them
[[allow]]
what = "unread_input"
names = ["update_not_taken", "update_reserved", "update_target[44]", "update_target[45]", "update_target[46]", "update_target[47]"]
reason = "update_not_taken counts conditional branches passed not taken, which exit-based tables never train; update_reserved is reserved and driven 0; the tables keep target bits 43:0 and take bits 47:44 from the predicted block's own start"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by placement, so the RTL leaves scan_in unread and scan_out tied low"

# both RTL patches taken back on the copy, which the directed ring runs catch
[[fault]]
name = "ring_status_patch_reversed"
build = "patch --quiet --reverse -p1 -d build/eco2/source < eco/training_snapshot.patch && patch --quiet --reverse build/eco2/source/rtl/bpu_ring.sv eco/ring_status.patch"
fails = "bench"

# the training and snapshot fixes taken back on the copy, which the directed sweep and target buffer runs catch
[[fault]]
name = "training_snapshot_patch_reversed"
build = "patch --quiet --reverse -p1 -d build/eco2/source < eco/training_snapshot.patch"
fails = "bench"

# the comparison with the start, on a damaged copy of the routed design
[[fault]]
name = "eco2_900_clock_buffer_moved"
build = "python3 tests/cases/eco_faults.py clock_buffer_moved build/eco2_900/final/callander_bpu.def build/eco2_900/final/callander_bpu.def"
command = "make -o build/grade_900/final/callander_bpu.def -o build/eco2_900/final/callander_bpu.def eco2_900-compare"
says = "COMPARISON FAIL: clock tree changed"
needs = ["build/eco2_900/final/callander_bpu.def", "build/grade_900/final/callander_bpu.def"]
