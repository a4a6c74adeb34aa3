# Read after the Verilator makefile of the random-init model. The host
# process of tb_top becomes one coroutine of about 190,000 lines, which takes
# gcc some 20 minutes at -Os and under one minute without optimization, so
# files that large are compiled with the slow files' options and without the
# precompiled header, which was made for -Os. The main node build keeps -Os,
# because without it the longer scenarios ran at about half the speed.
LARGE_OBJS := $(patsubst %.cpp,%.o,$(shell find . -maxdepth 1 -name '*.cpp' -size +4M))

$(LARGE_OBJS): OPT_FAST = $(OPT_SLOW)
$(LARGE_OBJS): VK_PCH_I_FAST =
