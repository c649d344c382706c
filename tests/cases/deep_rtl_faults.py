#!/usr/bin/env python3
"""Copy of the derivative's RTL with faults that a plusarg switches on."""

import pathlib
import shutil
import sys

# Each fault is one edit of one file, on when the run gives +fault=NAME
FAULTS = {
    "stamp_gate": (
        "thread_step.sv",
        ".enable(reset || fire),\n      .scan_en(scan_en),\n      .gated_clock(slice_clock)\n    );\n\n"
        "    always_ff @(posedge slice_clock) begin\n      trig_timestamp",
        ".enable(reset || ((low == 28 && fault_on(\"stamp_gate\")) ? !fire : fire)),\n"
        "      .scan_en(scan_en),\n      .gated_clock(slice_clock)\n    );\n\n"
        "    always_ff @(posedge slice_clock) begin\n      trig_timestamp",
    ),
    "write_in_reset": (
        "history_bank.sv",
        "if (sample_reset) begin\n      write_enable <= 1'b0;",
        "if (sample_reset) begin\n      write_enable <= fault_on(\"write_in_reset\");",
    ),
    "data_load_flag": (
        "window_manager.sv",
        "data_flag <= read_flag || sample_reset_seen;",
        "data_flag <= read_flag || (sample_reset_seen && !fault_on(\"data_load_flag\"));",
    ),
    "data_hold_flag": (
        "window_manager.sv",
        "end else if (sample_reset_seen) begin\n      data_flag <= 1'b1;",
        "end else if (sample_reset_seen && !fault_on(\"data_hold_flag\")) begin\n      data_flag <= 1'b1;",
    ),
    "capture_load_flag": (
        "window_manager.sv",
        "capture_flag <= data_flag || sample_reset_seen;",
        "capture_flag <= data_flag || (sample_reset_seen && !fault_on(\"capture_load_flag\"));",
    ),
    "capture_hold_flag": (
        "window_manager.sv",
        "end else if (sample_reset_seen) begin\n      capture_flag <= 1'b1;",
        "end else if (sample_reset_seen && !fault_on(\"capture_hold_flag\")) begin\n      capture_flag <= 1'b1;",
    ),
    "skid_flag": (
        "window_manager.sv",
        "end else if (sample_reset_seen && !skid_tag) begin",
        "end else if (sample_reset_seen && !skid_tag && !fault_on(\"skid_flag\")) begin",
    ),
}

# Read the plusarg once in every module that carries a fault
SWITCH = """
  string fault_name;
  initial if (!$value$plusargs("fault=%s", fault_name)) fault_name = "";

  function automatic bit fault_on(input string name);
    return fault_name == name;
  endfunction
"""


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: deep_rtl_faults.py RTL_FOLDER COPY_FOLDER")
    source = pathlib.Path(sys.argv[1])
    copy = pathlib.Path(sys.argv[2])
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy)

    # Put each edit in place, once
    edited = set()
    for name, (file_name, old, new) in FAULTS.items():
        path = copy / file_name
        text = path.read_text()
        count = text.count(old)
        if count != 1:
            sys.exit(f"deep_rtl_faults: the text of fault {name} appears {count} times in {file_name}, not once")
        path.write_text(text.replace(old, new))
        edited.add(file_name)
        print(f"deep_rtl_faults: fault {name} in {file_name}")

    # Add the switch after each edited module's port list
    for file_name in sorted(edited):
        path = copy / file_name
        text = path.read_text()
        end = text.find(");\n")
        if end < 0:
            sys.exit(f"deep_rtl_faults: no end of the port list in {file_name}")
        path.write_text(text[:end + 3] + SWITCH + text[end + 3:])


if __name__ == "__main__":
    main()
