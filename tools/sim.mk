# The project's own benches run in Poppy, in four states and without timing: the cell models
# keep their function and lose their specify blocks and timing checks.
SIM_TOOL = poppy

# simulate TOP, SEED
simulate = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --top $(1) --seed $(2) \
  --threads $(THREADS) --build-threads $(THREADS)
