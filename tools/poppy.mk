# Simulator of the project's own checks

POPPY ?= poppy

# Four states from X, on two threads to build and two to run; the kit's cell
# models carry no timescale
CHECK_SIMULATOR = $(POPPY) sim --threads 2 --build-threads 2 --timescale 1ns/1ps
