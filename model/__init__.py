"""Bit-exact reference model of the Sandfly-BDM burst demodulator."""
