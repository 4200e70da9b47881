"""Bit-exact model of the tokay-corr correlator chip."""

from . import f16, regs, frames, cornerturn, correlator, packets, run

__all__ = ["f16", "regs", "frames", "cornerturn", "correlator", "packets", "run"]
