#!/usr/bin/env python3
"""Bad hand-off constraints"""

import argparse
import re
import sys
from pathlib import Path

ENVIRONMENT_TEST = """set clk_period 1176
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
}"""


def edit(text, pattern, replacement, case):
    edited, count = re.subn(pattern, replacement, text, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"bad_handoff: the {case} case finds no line matching {pattern!r}")
    return edited


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, choices=["source", "period", "environment", "undefined"])
    parser.add_argument("--period", type=int, required=True, help="clk period of the period case, in ps")
    parser.add_argument("--helper", default="/opt/signoff/sdc.tcl", help="file that the source case sources")
    parser.add_argument("good", help="hand-off SDC as generated")
    parser.add_argument("bad", help="edited copy")
    options = parser.parse_args()
    text = Path(options.good).read_text()

    # Each case edits one line and names the message that the check must give
    if options.case == "source":
        text = edit(text, r"^# Mean-arrival options resolved on .*$", f"source {options.helper}", options.case)
        expected = "sources a file"
    elif options.case == "period":
        text = edit(text, r"^set clk_period \d+$", f"set clk_period {options.period}", options.case)
        expected = f"clk has the period {options.period} ps"
    elif options.case == "environment":
        text = edit(text, r"^set clk_period \d+$", ENVIRONMENT_TEST.replace("\\", "\\\\"), options.case)
        expected = "reads the environment"
    else:
        text = edit(text, r"^set core_edge \{.*\}$", "set core_edge [port_edge clk]", options.case)
        expected = 'invalid command name "port_edge"'

    Path(options.bad).parent.mkdir(parents=True, exist_ok=True)
    Path(options.bad).write_text(text)
    print(expected)


if __name__ == "__main__":
    main()
