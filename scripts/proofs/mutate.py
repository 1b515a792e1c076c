#!/usr/bin/env python3
import pathlib
import sys

# Each edit is (text, replacement) and must match exactly once.
MUTANTS = {
    # Mutant 16: the second stage of bit 1 of the SDI side's write pointer
    # synchronizer loses its reset and loads the first stage on every edge.
    "sync_bit_lost.sv": ("sync_bit.sv", [
        ("module sync_bit (", "module sync_bit_lost ("),
        ("      q     <= 1'b0;\n", ""),
        ("      q     <= stage;\n", ""),
        ("endmodule", "  always_ff @(posedge clk)\n    q <= stage;\n\nendmodule"),
    ]),
    "gray_sync_lost.sv": ("gray_sync.sv", [
        ("module gray_sync #(", "module gray_sync_lost #("),
        ("""    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (gray[i]),
      .q     (gray_sync_q[i])
    );
""", """    if (i == 1) begin : g_lost
      sync_bit_lost u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (gray[i]),
        .q     (gray_sync_q[i])
      );
    end else begin : g_kept
      sync_bit u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (gray[i]),
        .q     (gray_sync_q[i])
      );
    end
"""),
    ]),
    # Mutant 112: clock recovery's copy of cfg_enable loses its reset.
    "clock_recovery_lost.sv": ("clock_recovery.sv", [
        ("module clock_recovery (", "module clock_recovery_lost ("),
        ("      enable_q       <= 1'b0;\n", ""),
        ("      enable_q    <= cfg_enable;\n", ""),
        ("  // CHECKS", "  always_ff @(posedge clk)\n    enable_q <= cfg_enable;\n\n  // CHECKS"),
    ]),
    # Mutant 34: the arrival log's return valid is stuck at 1, reset included.
    "merge_tables_lost.sv": ("merge_tables.sv", [
        ("module merge_tables #(", "module merge_tables_lost #("),
        ("""  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_ret_valid <= 1'b0;
    end else begin
      log_ret_valid <= log_stage[1];
    end
  end
""", "  assign log_ret_valid = 1'b1;\n"),
    ]),
    "merge_lost.sv": ("merge.sv", [
        ("module merge #(", "module merge_lost #("),
        ("  merge_tables #(", "  merge_tables_lost #("),
    ]),
}

# Bad inputs: a change that does show at the outputs.
BROKEN = {
    # The reader of the synchronizer also loses its reset, so it loads the
    # old pointer in the edge after an asynchronous reset.
    "reader": ("gray_sync_lost.sv", [
        ("      binary <= '0;\n", ""),
        ("      binary <= binary_next;\n", ""),
        ("endmodule", "  always_ff @(posedge clk)\n    binary <= binary_next;\n\nendmodule"),
    ]),
    # freq_update also loses its reset, and in reset it loads a nominal
    # reload whenever CR_NOMINAL differs from the reset word.
    "update": ("clock_recovery_lost.sv", [
        ("      freq_update    <= 1'b0;\n", ""),
        ("      freq_update <= step[STEP_WORD] | nominal_reload;\n", ""),
        ("  // CHECKS", "  always_ff @(posedge clk)\n    freq_update <= step[STEP_WORD] | nominal_reload;\n\n  // CHECKS"),
    ]),
    # The arrival log also loads outside its returns, so the extra skew
    # samples see a log entry that the RTL never takes.
    "capture": ("merge_tables_lost.sv", [
        (".enable      ((log_stage[1]) | ~rst_n),", ".enable      (1'b1),"),
    ]),
}


def edit(text, edits, name):
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"{name}: '{old.strip()}' found {text.count(old)} times, expected once")
        text = text.replace(old, new)
    return text


# mutate.py RTL_DIR OUT_DIR [CASE], where CASE is one of BROKEN
def main():
    rtl, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    case = sys.argv[3] if len(sys.argv) > 3 else None
    out.mkdir(parents=True, exist_ok=True)
    texts = {}
    for name, (source, edits) in MUTANTS.items():
        texts[name] = edit((rtl / source).read_text(), edits, name)

    if case:
        if case not in BROKEN:
            sys.exit(f"unknown case {case} ({', '.join(BROKEN)})")
        name, edits = BROKEN[case]
        texts[name] = edit(texts[name], edits, name)
    for name, text in texts.items():
        (out / name).write_text(f"// Mutant written by scripts/proofs/mutate.py from rtl/; do not edit.\n{text}")


if __name__ == "__main__":
    main()
