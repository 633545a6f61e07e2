# Simulator commands

# Gate-level runs start from X, with the cells' timing paths and checks off.
# The checks fill in {top} and {files}, the file list that they write. More
# threads made the top's scan shift no faster (1.4 s on one, 1.6 s on four).
SIM_THREADS ?= 1
SIM_RUN = poppy sim -nospecify --threads $(SIM_THREADS) --top {top} -f {files}
