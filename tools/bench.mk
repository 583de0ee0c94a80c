# Simulator command line of the bench runs, included by bench.mk

SIM ?= poppy

# $(call bench_run,FILE_LIST,TOP,SEED) runs a bench at once; plusargs follow
bench_run = $(PIN) $(SIM) sim --threads $(THREADS) --timescale 1ns/1ps --seed $(3) --top $(2) -f $(1)
