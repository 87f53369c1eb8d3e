{
  "top": "shift_gate_case",
  "files": ["tests/cases/shift_gate/shift_gate.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 10.0, "target_ns": 10.0}],
  "platform": "asap7",
  "flow": {"config": "tests/cases/shift_gate/layout.tcl", "sdc": ["tests/cases/shift_gate/shift_gate.sdc"]}
}
