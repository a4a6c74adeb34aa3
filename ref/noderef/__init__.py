"""Bit-exact reference model of one node of the station beamformer."""
