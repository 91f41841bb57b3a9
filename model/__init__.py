"""Bit-exact reference model of the scatter-correction engine."""
