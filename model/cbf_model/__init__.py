"""Bit-exact Python model of the cbf macro."""
