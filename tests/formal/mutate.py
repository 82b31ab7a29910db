#!/usr/bin/env python3
# Mutant sources for the formal proofs

import argparse
import pathlib
import sys

# Each entry writes one module of rtl/ under a new name with text replaced.
# Every old text must occur exactly once, so an edit of the RTL that moves
# the mutant stops the proof instead of comparing the design with itself.
MUTANTS = {
    # Survivor 14: '!flush' stuck at 1 in the frame-start term
    "demod_m14": ("demod.sv", "demod", [
        ("a_frame_start <= in_valid && in_frame_start && !flush;",
         "a_frame_start <= in_valid && in_frame_start;"),
    ]),
    # Control: the same term stuck at 1 in the valid bit
    "demod_c14": ("demod.sv", "demod", [
        ("a_valid <= in_valid && !flush;",
         "a_valid <= in_valid;"),
    ]),
    # Survivor 101: in_valid stuck at 1 as the load condition of a_pixel
    "demod_m101": ("demod.sv", "demod", [
        ("    if (in_valid) begin\n      a_pixel <= in_pixel;\n",
         "    a_pixel <= in_pixel;\n    if (in_valid) begin\n"),
    ]),
    # Control: the same condition stuck at 0
    "demod_c101": ("demod.sv", "demod", [
        ("    if (in_valid) begin\n      a_pixel <= in_pixel;\n",
         "    if (1'b0) begin\n      a_pixel <= in_pixel;\n    end\n    if (in_valid) begin\n"),
    ]),
    # Survivor 109: a_frame_start never reset
    "demod_m109": ("demod.sv", "demod", [
        ("      a_frame_start <= 1'b0;\n", ""),
        ("      a_frame_start <= in_valid && in_frame_start && !flush;\n", ""),
        ("  // Swap tap 0",
         "  always_ff @(posedge clk) begin\n"
         "    a_frame_start <= in_valid && in_frame_start && !flush;\n"
         "  end\n\n  // Swap tap 0"),
    ]),
    # Control: a_frame_start reset to 1
    "demod_c109": ("demod.sv", "demod", [
        ("      a_frame_start <= 1'b0;\n", "      a_frame_start <= 1'b1;\n"),
    ]),
    # Survivor 105: accept inverted as the load condition of a_penult
    "code_gen_m105": ("code_gen.sv", "code_gen", [
        ("        a_penult <= 1'b0;\n", ""),
        ("        a_penult <= penult_subframe;\n", ""),
        ("  // Register the frame-start flag beside the unit",
         "  always_ff @(posedge clk) begin\n"
         "    if (!accept) begin\n"
         "      a_penult <= start ? 1'b0 : penult_subframe;\n"
         "    end\n"
         "  end\n\n  // Register the frame-start flag beside the unit"),
    ]),
    # Control: a_penult never loaded
    "code_gen_c105": ("code_gen.sv", "code_gen", [
        ("        a_penult <= 1'b0;\n", ""),
        ("        a_penult <= penult_subframe;\n", ""),
        ("  // Register the frame-start flag beside the unit",
         "  always_ff @(posedge clk) begin\n"
         "    if (1'b0) begin\n"
         "      a_penult <= start ? 1'b0 : penult_subframe;\n"
         "    end\n"
         "  end\n\n  // Register the frame-start flag beside the unit"),
    ]),
    # Survivor 107: the prefetch condition stuck at 1, so every run reads ahead
    "estimator_m107": ("estimator.sv", "estimator", [
        ("assign prefetch = accept & (slot == 3'd1) & ((t_last & ~last_run) | (t_penult & last_run));",
         "assign prefetch = accept & (slot == 3'd1) & 1'b1;"),
    ]),
    # Control: every run reads ahead at pixel 0, where the write of the run before can meet it
    "estimator_c107": ("estimator.sv", "estimator", [
        ("assign prefetch = accept & (slot == 3'd1) & ((t_last & ~last_run) | (t_penult & last_run));",
         "assign prefetch = accept & (slot == 3'd0) & 1'b1;"),
    ]),
    # Control of the copy hold: no frame start flagged from the FIFO head
    "link_rx_late_flag": ("link_rx.sv", "link_rx", [
        ("assign frame_seen = (read_valid & read_beat[BEAT_WIDTH-1]) | (fetch_valid & fetch_frame) | (in_valid & in_frame);",
         "assign frame_seen = (fetch_valid & fetch_frame) | (in_valid & in_frame);"),
    ]),
    # Survivor 15: the second stage of a synchronizer never reset
    "sync_2ff_m15": ("sync_2ff.sv", "sync_2ff", [
        ("      q <= RESET_VALUE;\n", ""),
        ("      q <= stage1;\n", ""),
        ("endmodule",
         "  always_ff @(posedge clk) begin\n    q <= stage1;\n  end\n\nendmodule"),
    ]),
    # The ring with that synchronizer on the acknowledge only
    "cfg_ring_m15": ("cfg_ring.sv", "cfg_ring", [
        ("  sync_2ff u_ack_sync (", "  sync_2ff_m15 u_ack_sync ("),
    ]),
    # Control: the acknowledge synchronizer resets to 1
    "cfg_ring_c15": ("cfg_ring.sv", "cfg_ring", [
        ("  sync_2ff u_ack_sync (", "  sync_2ff #(.RESET_VALUE(1'b1)) u_ack_sync ("),
    ]),
}


def write_mutant(name, rtl_dir, out_dir):
    source, module, edits = MUTANTS[name]
    text = (rtl_dir / source).read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: {name}: {old!r} occurs {count} times in rtl/{source}")
        text = text.replace(old, new)
    header = f"module {module}"
    if text.count(header + "\n") + text.count(header + " ") != 1:
        sys.exit(f"mutate: {name}: no single module {module} in rtl/{source}")
    text = text.replace(header + "\n", f"module {name}\n").replace(header + " ", f"module {name} ")
    (out_dir / f"{name}.sv").write_text(text)
    print(f"mutate: wrote {name}.sv from rtl/{source}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in MUTANTS:
        write_mutant(name, pathlib.Path(args.rtl), out_dir)


if __name__ == "__main__":
    main()
