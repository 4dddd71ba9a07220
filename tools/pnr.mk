# Place and route tool, and the open tool that draws pictures and checks DEFs

PNR_THREADS ?= 4
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
DEF_TOOL = QT_QPA_PLATFORM=offscreen openroad -threads $(PNR_THREADS) -no_splash -exit

# The tree builder's own options: a skew bound, without which it spends
# skew on data paths, and no copies of the clock gates.
export CTS_ARGS ?= -max_skew 0.15 -no_gate_clones
