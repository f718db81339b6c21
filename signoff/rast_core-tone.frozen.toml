# Written by make eco-frozen from the ECO stage's lists of removed cells and
# added registers. The build compares it with the committed copy.
[frozen]
start = "build/layout/rast_core/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO replaces the fan-in cones of the registers that the change alters. The released cells that only the old cones used are removed, and the new registers are scan flops on existing leaf nets of the clock tree. Every other released cell keeps its place, and the tree keeps its cells."
# 12 cells of the old cones, which nothing else read, and
# 33 new registers, which are new sinks of the clock tree.
except = [
  "_23583_",
  "_30190_",
  "_30192_",
  "_30195_",
  "_30197_",
  "_30198_",
  "_30199_",
  "_30200_",
  "_30201_",
  "_30202_",
  "_30206_",
  "_30207_",
  "u_broadcaster.issue_tone$_DFF_P_",
  "u_broadcaster.tone_sent[0]$_DFFE_PP_",
  "u_broadcaster.tone_sent[1]$_DFFE_PP_",
  "u_broadcaster.tone_sent[2]$_DFFE_PP_",
  "u_broadcaster.tone_sent[3]$_DFFE_PP_",
  "u_broadcaster.tone_sent[4]$_DFFE_PP_",
  "u_broadcaster.tone_sent[5]$_DFFE_PP_",
  "u_broadcaster.tone_sent[6]$_DFFE_PP_",
  "u_broadcaster.tone_sent[7]$_DFFE_PP_",
  "u_loader.part_tone[0]$_DFFE_PP_",
  "u_loader.part_tone[10]$_DFFE_PP_",
  "u_loader.part_tone[11]$_DFFE_PP_",
  "u_loader.part_tone[12]$_DFFE_PP_",
  "u_loader.part_tone[13]$_DFFE_PP_",
  "u_loader.part_tone[14]$_DFFE_PP_",
  "u_loader.part_tone[15]$_DFFE_PP_",
  "u_loader.part_tone[1]$_DFFE_PP_",
  "u_loader.part_tone[2]$_DFFE_PP_",
  "u_loader.part_tone[3]$_DFFE_PP_",
  "u_loader.part_tone[4]$_DFFE_PP_",
  "u_loader.part_tone[5]$_DFFE_PP_",
  "u_loader.part_tone[6]$_DFFE_PP_",
  "u_loader.part_tone[7]$_DFFE_PP_",
  "u_loader.part_tone[8]$_DFFE_PP_",
  "u_loader.part_tone[9]$_DFFE_PP_",
  "u_loader.tone_next[0]$_DFFE_PP_",
  "u_loader.tone_next[1]$_DFFE_PP_",
  "u_loader.tone_next[2]$_DFFE_PP_",
  "u_loader.tone_next[3]$_DFFE_PP_",
  "u_loader.tone_next[4]$_DFFE_PP_",
  "u_loader.tone_next[5]$_DFFE_PP_",
  "u_loader.tone_next[6]$_DFFE_PP_",
  "u_loader.tone_next[7]$_DFFE_PP_",
]
