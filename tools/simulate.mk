# Simulator calls: $(1) file list, $(2) top module, $(3) plusargs, $(4) build folder

# Four-state run without timing
simulate = poppy sim -f $(1) --top $(2) --threads 1 --build-threads 2 -nospecify --seed 1 --timescale 1ns/1ps $(3)

# Options for $(3) that start the registers of module $(1) at random values from seed $(2), in two states
simulate_random_start = --two-state=random:$(2) --two-state-module $(1)
