#!/usr/bin/env python3
# =============================================================================
# hints_b.py : A's synthesis stages carried over to stepping B
# =============================================================================
"""Copy the stages that gatesyn wrote for A's slice and add B's two changes
to each netlist that hints.lec names, so that every rung of eqcheck's
ladder holds B's function. eqcheck believes nothing in its hints, so a
mistake here can cost a verdict but never make a wrong one."""

import argparse
import re
import shutil
from pathlib import Path

FLOP = re.compile(r"^(\s*\\\$(dff|dffe)\s+#\((?P<params>[^;]*?)\)\s+(?P<name>\S+)\s+\()(?P<ports>.*)(\);\s*)$")
PORT = re.compile(r"\.(\w+)\(([^()]*)\)")
RESET = re.compile(r"\\u_reset_core\.u_bypass\s+\(.*?\.Y\(([^()]*)\)")


def flops(lines):
    """Flop cells by the net on Q: line index, ports and parameters."""
    found = {}
    for index, line in enumerate(lines):
        match = FLOP.match(line)
        if match:
            ports = dict(PORT.findall(match.group("ports")))
            found[ports["Q"].strip()] = (index, ports, match.group("params"))
    return found


def next_state(ports, params):
    """The value a flop of the stage takes at the next edge."""
    if "EN" not in ports:
        return ports["D"]
    loads = "1'h1" in re.search(r"\.EN_POLARITY\(([^()]*)\)", params).group(1)
    enable = ports["EN"].strip()
    if loads:
        return f"({enable} ? {ports['D']} : {ports['Q']})"
    return f"({enable} ? {ports['Q']} : {ports['D']})"


def plain_flop(line, ports, data):
    """The flop as one without an enable, loading the given net."""
    name = FLOP.match(line).group("name")
    return (f"  \\$dff  #(.CLK_POLARITY(1'h1),.WIDTH(32'd1)) {name} "
            f"(.CLK({ports['CLK']}),.D({data}),.Q({ports['Q']}));")


def set_data(line, data):
    return re.sub(r"\.D\([^()]*\)", lambda match: f".D({data})", line, count=1)


def carry(text):
    lines = text.split("\n")
    cells = flops(lines)
    added = []

    def flop(name):
        if name not in cells:
            raise SystemExit(f"hints_b: no flop drives {name}")
        return cells[name]

    # Change 1: links reading 15 are excluded unless all eight do
    added.append("  wire [7:0] \\u_tx.u_select.reads_fifteen ;")
    added.append("  wire [7:0] \\eco_b.exclude ;")
    added.append("  wire [7:0] \\u_tx.u_select.exclude_enable ;")
    added.append("  wire \\u_tx.u_select.all_fifteen ;")
    added.append("  wire [31:0] \\u_tx.u_select.s3_aged_next ;")

    # The aged loads' registers load a net of their own, the one that the
    # spares read in the layout
    for bit in range(32):
        index, ports, params = flop(f"\\u_tx.u_select.s3_aged [{bit}]")
        added.append(f"  assign \\u_tx.u_select.s3_aged_next [{bit}] = {next_state(ports, params)};")
        lines[index] = plain_flop(lines[index], ports, f"\\u_tx.u_select.s3_aged_next [{bit}] ")
    for link in range(8):
        bits = [f"\\u_tx.u_select.s3_aged_next [{bit}]" for bit in range(4 * link, 4 * link + 4)]
        added.append(f"  assign \\u_tx.u_select.reads_fifteen [{link}] = {' & '.join(bits)};")
    fifteen = " & ".join(f"\\u_tx.u_select.reads_fifteen [{link}]" for link in range(8))
    added.append(f"  assign \\u_tx.u_select.all_fifteen = {fifteen};")
    for link in range(8):
        index, ports, _ = flop(f"\\u_tx.u_select.s3_exclude [{link}]")
        wire = f"\\eco_b.exclude [{link}] "
        added.append(f"  assign \\u_tx.u_select.exclude_enable [{link}] = ~{ports['D']};")
        added.append(f"  assign {wire} = ~\\u_tx.u_select.exclude_enable [{link}] | (\\u_tx.u_select.reads_fifteen [{link}] & ~\\u_tx.u_select.all_fifteen );")
        lines[index] = set_data(lines[index], wire)

    # Change 2: the held-lost flag in bit 2 of STATUS
    reset = RESET.search(text)
    if not reset:
        raise SystemExit("hints_b: no core reset bypass")
    status = " & ".join(f"~\\u_node.reg_addr [{bit}]" for bit in range(8))
    for name in ["\\u_node.reg_req", "\\u_node.reg_write", "\\u_node.reg_wdata [2]", "\\u_rx.u_reorder.timeout"]:
        flop(name)
    added += [
        "  wire \\eco_b.status ;",
        "  wire \\eco_b.held_next ;",
        "  wire \\u_regs.held_lost ;",
        "  wire \\u_regs.write ;",
        "  assign \\u_regs.write = \\u_node.reg_req  & \\u_node.reg_write ;",
        f"  assign \\eco_b.status = {status};",
        f"  assign \\eco_b.held_next = {reset.group(1)} ? 1'h0 : \\u_rx.u_reorder.timeout  ? 1'h1 :"
        " (\\u_regs.write  & \\eco_b.status  & \\u_node.reg_wdata [2]) ? 1'h0 :"
        " \\u_regs.held_lost ;",
        "  \\$dff  #(.CLK_POLARITY(1'h1),.WIDTH(32'd1)) \\eco_b.held_lost  (.CLK(clk_core),"
        ".D(\\eco_b.held_next ),.Q(\\u_regs.held_lost ));",
    ]
    index, ports, params = flop("\\u_node.data_core [2]")
    added.append("  wire \\eco_b.response ;")
    added.append(f"  assign \\eco_b.response = {next_state(ports, params)} | ({ports['EN']} & ~\\u_node.reg_write "
                 " & \\eco_b.status  & \\u_regs.held_lost );")
    lines[index] = plain_flop(lines[index], ports, "\\eco_b.response ")

    # The new wires are declared with the stage's own, ahead of the cells
    # that read them, and the new logic follows every declaration, since
    # eqcheck refuses a name used before it is declared.
    wires = [line for line in added if line.lstrip().startswith("wire ")]
    logic = [line for line in added if not line.lstrip().startswith("wire ")]
    last = max(i for i, line in enumerate(lines) if line.lstrip().startswith(("wire ", "input ", "output ")))
    end = max(i for i, line in enumerate(lines) if line.strip() == "endmodule")
    return "\n".join(lines[:last + 1] + wires + lines[last + 1:end] + logic + lines[end:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stages", type=Path, help="A's stages, with hints.lec")
    parser.add_argument("out", type=Path, help="folder for B's")
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree(args.stages, args.out)
    for line in (args.stages / "hints.lec").read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] == "middle":
            stage = args.out / words[2]
            stage.write_text(carry(stage.read_text()))
            print(f"hints_b: {words[2]} carries both changes")


if __name__ == "__main__":
    main()
