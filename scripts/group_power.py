#!/usr/bin/env python3
"""Power and activity of register groups from a sign-off power run.

Reads the per-instance power table and the activity file of one sign-off
run and prints, for each group, its flops and clock gates, its power in
uW and the mean toggles per clk cycle of the flops' D pins and of the
group's enable flops (the valid or fill bit that decides when the value
is used). Usage: group_power.py POWER_DIR [ACTIVITY_TCL]
"""

import re
import sys
from pathlib import Path

CLK_HZ = 900e6

# Group name, flops, clock gates and enable flops (the valid or fill bit
# that decides when the value is used), each a regex on instance names
REQUEST_VALID = r"u_addr_gen\.bank_request\[(82|165|248|331|414|497|580)\]\$"
RETURN_VALID = r"bank\[\d\]\.u_queue\.bank_return\[73\]\$"
GROUPS = [
    ("addr_gen bank_request payload", r"u_addr_gen\.bank_request\[", r"u_addr_gen\.bank_bus\[\d\]\.u_request_gate", REQUEST_VALID),
    ("bank_queue bank_return payload", r"bank\[\d\]\.u_queue\.bank_return\[", r"bank\[\d\]\.u_queue\.u_return_gate", RETURN_VALID),
    ("bank_queue read_slot and read_index", r"bank\[\d\]\.u_queue\.read_(slot|index)\[", r"bank\[\d\]\.u_queue\.u_read_gate",
     r"bank\[\d\]\.u_queue\.read_pending\$"),
    ("elem_buffer done_mask", r"u_elem_buffer\.done_mask\[", r"u_elem_buffer\.g_slot\[\d\]\.u_mask_gate", r"u_elem_buffer\.new_load\[11\]\$"),
    ("elem_buffer descriptor", r"u_elem_buffer\.descriptor\[", r"u_elem_buffer\.g_slot\[\d\]\.u_descriptor_gate",
     r"u_elem_buffer\.new_load\[11\]\$"),
    ("elem_buffer completion", r"u_elem_buffer\.completion\[", r"u_elem_buffer\.g_completion\[\d\]\.u_completion_gate",
     r"u_elem_buffer\.completion\[(\d\]\[24|24|49|74|99)\]\$"),
    ("bank_queue tail", r"bank\[\d\]\.u_queue\.tail\[", r"bank\[\d\]\.u_queue\.u_tail_gate", REQUEST_VALID),
    ("bank_queue head", r"bank\[\d\]\.u_queue\.head\[", r"bank\[\d\]\.u_queue\.u_head_gate", r"bank\[\d\]\.u_queue\.queue_credit\$"),
    ("return FIFO write pointers", r"u_return\.g_fifo\[\d\]\.write_pointer\[", r"u_return\.g_fifo\[\d\]\.u_write_gate", RETURN_VALID),
    ("return FIFO read pointers", r"u_return\.g_fifo\[\d\]\.read_pointer\[", r"u_return\.g_fifo\[\d\]\.u_read_gate",
     r"u_return\.recv_credit\[\d\]\$"),
    ("counters req_stalls_q", r"u_counters\.req_stalls_q\[", r"u_counters\.u_request_stall_gate", r"u_req_port\.req_stall\$"),
    ("counters bank, store and load stalls", r"u_counters\.(bank|store|load)_stalls_q\[", r"u_counters\.u_(bank|store|load)_stall_gate",
     r"u_addr_gen\.(bank|store)_stall\$|u_elem_buffer\.load_stall\$"),
    ("counters error_q", r"u_counters\.error_q\[", r"u_counters\.u_error_gate", r"u_addr_gen\.error_valid\$"),
    ("counters snapshot_data", r"u_counters\.snapshot_data\[", r"u_counters\.u_snapshot_gate", r"u_counters\.snapshot_ack\$"),
]


def read_power(path):
    rows = []
    with open(path) as table:
        next(table)
        for line in table:
            name, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            rows.append((name, cell, float(internal), float(switching), float(total)))
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match:
                pin = match.group(1).replace("\\", "")
                activity[pin] = (float(match.group(2)), float(match.group(3)))
    return activity


def is_flop(cell):
    return cell.startswith(("SDF", "DFF", "DHL"))


def main():
    power_dir = Path(sys.argv[1])
    activity_path = Path(sys.argv[2]) if len(sys.argv) > 2 else power_dir.parent / "activity" / "activity.tcl"
    rows = read_power(power_dir / "instances.tsv")
    activity = read_activity(activity_path)
    total_w = sum(row[4] for row in rows)

    print(f"total {total_w * 1e3:.3f} mW over {len(rows)} instances")
    classes = {"flops": [], "clock gates": [], "spare cells": [], "macros": [], "other cells": []}
    for row in rows:
        if row[0].startswith("spare_"):
            classes["spare cells"].append(row)
        elif is_flop(row[1]):
            classes["flops"].append(row)
        elif row[1].startswith("ICG"):
            classes["clock gates"].append(row)
        elif row[1].startswith("fake"):
            classes["macros"].append(row)
        else:
            classes["other cells"].append(row)
    for name, members in classes.items():
        print(f"{name}: {len(members)} instances, {sum(row[4] for row in members) * 1e3:.3f} mW")
    print("group | flops | gates | internal uW | switching uW | total uW | D toggles/cycle | enable high")
    for name, members, gate_names, enables in GROUPS:
        member = re.compile(members)
        gate = re.compile(gate_names)
        enable = re.compile(enables)
        flops = [row for row in rows if is_flop(row[1]) and member.match(row[0])]
        gates = [row for row in rows if row[1].startswith("ICG") and gate.match(row[0])]
        toggles = [activity.get(row[0] + ".D", (0.0, 0.0))[0] / CLK_HZ for row in flops]
        enable_flops = [row for row in rows if is_flop(row[1]) and enable.match(row[0])]
        duty = [1.0 - activity[row[0] + ".QN"][1] for row in enable_flops if row[0] + ".QN" in activity]
        internal = sum(row[2] for row in flops + gates) * 1e6
        switching = sum(row[3] for row in flops + gates) * 1e6
        total = sum(row[4] for row in flops + gates) * 1e6
        mean_toggles = sum(toggles) / len(toggles) if toggles else float("nan")
        mean_duty = sum(duty) / len(duty) if duty else float("nan")
        print(f"{name} | {len(flops)} | {len(gates)} | {internal:.1f} | {switching:.1f} | {total:.1f} | "
              f"{mean_toggles:.4f} | {mean_duty:.4f}")


if __name__ == "__main__":
    main()
