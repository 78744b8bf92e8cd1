SHELL := /bin/bash

.PHONY: func-eco-cases func-eco-bench func-eco-old func-eco-mutant

# RELEASE 1.1 BENCH
# The patched model writes the cases of the new runs into build/func_eco/bench/cases, and the
# patched bench is built with Verilator in build/func_eco/bench, at most three jobs at a time.
func-eco-cases:
	bash eco/bench.sh cases

# Every run on the patched RTL, and the patched design list must name the same runs
func-eco-bench:
	bash eco/bench.sh bench

# On the release 1.0 RTL and on the stock synthesized top, every old run must pass and every new
# run must fail
func-eco-old:
	bash eco/bench.sh old

# Edits of the new logic in copies of the patched RTL, each of which a new run must catch
func-eco-mutant:
	bash eco/bench.sh mutants
