#!/usr/bin/env python3
# Derive the cell and net edit of the CONTROL handshake fix

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import derive_reset  # noqa: E402

# Name the new cells apart from those of the earlier edits
derive_reset.PREFIX = "control_"
derive_reset.TITLE = "CONTROL handshake fix"
derive_reset.SCRIPT = "eco/derive_control.py"

# Compare the register side and the reset synchronizers by proof
derive_reset.TOUCHED = ("u_regs.", "u_reset_sync_")

# Clock the sampled copy of the register reset from the nets of the register reset's synchronizer
derive_reset.SIBLINGS = {}
derive_reset.CLOCKED_LIKE = {
    "u_reset_sync_apb_regs.u_first_stage": "u_reset_sync_apb.u_first_stage",
    "u_reset_sync_apb_regs.u_second_stage": "u_reset_sync_apb.u_second_stage",
}

if __name__ == "__main__":
    derive_reset.main()
