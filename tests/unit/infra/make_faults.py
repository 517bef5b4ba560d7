#!/usr/bin/env python3
"""Write scratch copies of the configuration unit and its queue, each meeting-point fault switched on by +fault=NAME."""

import pathlib
import sys

FLAG = "  bit fault_{0};\n  initial fault_{0} = $test$plusargs(\"fault={0}\");\n\n"

FAULTS = {
    "psrx_desc_queue.sv": [
        ("  // Entries are written in place", FLAG.format("push_strobe") + "  // Entries are written in place"),
        ("  assign head = entry[first];",
         "  assign head = (fault_push_strobe && count == 3'd0) ? push_data : entry[first];"),
        ("  assign head_valid = (count != 3'd0);",
         "  assign head_valid = (count != 3'd0) | (fault_push_strobe & push);"),
    ],
    "psrx_config.sv": [
        ("  // CORE EVENTS", FLAG.format("irq_status") + FLAG.format("read_write") + "  // CORE EVENTS"),
        ("      irq_status <= (irq_status & ~(write_irq_status ? merge(32'd0)[5:0] : 6'd0)) | irq_events;",
         "      irq_status <= fault_irq_status\n"
         "                    ? (irq_status | irq_events) & ~(write_irq_status ? merge(32'd0)[5:0] : 6'd0)\n"
         "                    : (irq_status & ~(write_irq_status ? merge(32'd0)[5:0] : 6'd0)) | irq_events;"),
        ("      default: read_data = '0;\n    endcase\n",
         "      default: read_data = '0;\n    endcase\n"
         "    if (fault_read_write && write_enable && write_address == read_address) begin\n"
         "      read_data = merge(read_data);\n"
         "    end\n"),
    ],
}


def main():
    root = pathlib.Path(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    for name, edits in FAULTS.items():
        text = (root / "rtl" / name).read_text()
        for old, new in edits:
            if text.count(old) != 1:
                sys.exit(f"make_faults: {name} holds {text.count(old)} copies of {old.splitlines()[0]!r}")
            text = text.replace(old, new)
        (out / name).write_text(text)


if __name__ == "__main__":
    main()
