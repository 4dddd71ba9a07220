# Place and route tool, and the open tool that draws pictures and checks DEFs

PNR_THREADS ?= 4
PNR = laypnr -threads $(PNR_THREADS) -no_splash -exit
# The router's version without its name, for the layout checksums
PNR_VERSION = $(shell laypnr -version 2>&1 | head -1 | sed 's/ *laypnr */ /')
DEF_TOOL = QT_QPA_PLATFORM=offscreen openroad -threads $(PNR_THREADS) -no_splash -exit

# The tree builder's own options: a skew bound, without which it spends
# skew on data paths, and no copies of the clock gates.
export CTS_ARGS ?= -max_skew 0.15 -no_gate_clones

# The top's tree gets a tighter skew bound. With 0.15 ns its registers
# spread over 0.25 ns at the slow corner after routing; with 0.10 over 0.23
# ns, and its hold repair took 275 cells instead of 421 (r23). A bound of
# 0.07 ns deepened the whole tree and moved every register 0.25 ns later.
TOP_CTS_ARGS ?= -max_skew 0.10 -no_gate_clones

# The partition's tree also gets a slew aim of 0.1 ns at the registers.
# Without it the builder sizes the leaves by how full the rows are, and on a
# less crowded partition it gave the core clock 1,200 leaf buffers of four
# registers each, where 680 of seven had served. The top's tree, balanced to
# the partitions' insertion delay, came out larger with the aim, so it keeps
# the builder's own.
PART_CTS_ARGS ?= -max_slew 0.1
