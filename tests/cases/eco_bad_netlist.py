#!/usr/bin/env python3
"""Write copies of the new netlist that the patch extraction must refuse, one fault each."""

import re
import sys
from pathlib import Path


def instance(text, name):
    match = re.search(rf"\n(\s*\S+ \\{re.escape(name)} +\((.*?)\);)", text, re.S)
    if not match:
        raise SystemExit(f"no instance {name} in the netlist")
    return match


def pin_net(block, pin):
    match = re.search(rf"\.{pin}\(([^)]*)\)", block)
    if not match:
        raise SystemExit(f"no pin {pin} in {block[:60]}")
    return match.group(1).strip()


def moved_register(text, register, gate):
    """A changed register clocked by another gate of the base, whose enable differs."""
    block = instance(text, register).group(1)
    other = pin_net(instance(text, gate).group(1), "GCLK")
    return text.replace(block, re.sub(r"\.CLK\([^)]*\)", lambda _: f".CLK({other} )", block), 1)


def unmatched_gate(text, register, gate):
    """A register of the base behind a gate that no gate of the base matches."""
    match = instance(text, gate)
    block = match.group(1)
    copy = block.replace(f"\\{gate} ", f"\\{gate}_copy ", 1)
    copy = re.sub(r"\.GCLK\([^)]*\)", ".GCLK(eco_bad_gclk )", copy)
    copy = re.sub(r"\.ENA\([^)]*\)", lambda _: f".ENA({pin_net(block, 'SE')} )", copy)
    text = text.replace(block, block + "\n" + copy, 1)
    reg = instance(text, register).group(1)
    text = text.replace(reg, re.sub(r"\.CLK\([^)]*\)", ".CLK(eco_bad_gclk )", reg), 1)
    return re.sub(r"(\n\s*wire )", r"\1eco_bad_gclk;\n  wire ", text, count=1)


CASES = {
    "moved_register": lambda text: moved_register(text, "u_csr.csr_rdata[0]$_DFFE_PP_", "u_csr.u_port_gate.u_icg"),
    "unmatched_gate": lambda text: unmatched_gate(text, "u_csr.csr_rdata[16]$_DFFE_PP_", "u_csr.clockgate$_3"),
}


def main():
    source, folder = sys.argv[1], Path(sys.argv[2])
    folder.mkdir(parents=True, exist_ok=True)
    text = Path(source).read_text()
    for name, damage in CASES.items():
        (folder / f"{name}.v").write_text(damage(text))
        print(f"eco_bad_netlist: wrote {folder / name}.v")


if __name__ == "__main__":
    main()
