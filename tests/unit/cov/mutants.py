"""Known faults of the covariance builder, written into a copy of its RTL."""

import sys
from pathlib import Path

# name: (file, text, replacement, what it breaks)
MUTANTS = {
    "window_late": (
        "fpe_cov.sv",
        "next_window[r] = (e1_phase == 2'(r)) ? e1_window : held_window[r];",
        "next_window[r] = held_window[r];",
        "a slot that reads the register written at this event sees its old window bits"),
    "no_square": (
        "fpe_cov_mul.sv",
        "assign cross_second = square ? cross_re : cross_im;",
        "assign cross_second = cross_im;",
        "the square gives 0 in its imaginary half, so the second diagonal of a slot is lost"),
    "no_partner_load": (
        "fpe_cov.sv",
        "second_pending <= norm_entry.twice;",
        "second_pending <= 1'b0;",
        "the partner of a forward-backward pair is never loaded"),
    "no_clear_b": (
        "fpe_cov.sv",
        "      if (pass_begin) begin\n        clearing <= 1'b1;",
        "      if (run_start) begin\n        clearing <= 1'b1;",
        "pass B adds onto the sums of pass A"),
    "no_flush": (
        "fpe_cov.sv",
        "next_flush <= (next_path == 2'd3);",
        "frames_left <= (next_path != 2'd3);",
        "slots that read the previous frame miss the last product of a pass"),
    "no_saturation": (
        "fpe_cov_column.sv",
        "if (over) begin",
        "if (1'b0) begin",
        "sums wrap instead of saturating"),
    "frame_gap": (
        "fpe_cov.sv",
        "&& (next_flush || fifo_count != '0) && (!active || phase == 2'd3);",
        "&& (next_flush || fifo_count != '0) && !active;",
        "a cycle is lost between frames, so the schedule slips"),
    "trace_restart": (
        "fpe_cov.sv",
        "sum_left = (trace_count == 4'd0) ? '0 : pair_sum;",
        "sum_left = '0;",
        "the trace keeps only its last part"),
    "full_mark_early": (
        "fpe_cov.sv",
        "&& (reserved_next < COUNT_W'(PREFETCH_DEPTH));",
        "&& (reserved_next < COUNT_W'(PREFETCH_DEPTH - 1));",
        "the prefetch stops one word short, so a run of 72 refused reads costs a frame"),
    "full_mark_late": (
        "fpe_cov.sv",
        "&& (reserved_next < COUNT_W'(PREFETCH_DEPTH));",
        "&& (reserved_next <= COUNT_W'(PREFETCH_DEPTH));",
        "one read too many, whose word overwrites the word at the head"),
    "refusal_ignored": (
        "fpe_cov.sv",
        "assign granted = |(request & rd_grant);",
        "assign granted = |request;",
        "a refused read is counted as granted, so its word is never read"),
    "tail_no_wrap": (
        "fpe_cov.sv",
        "fifo_tail <= (fifo_tail == INDEX_W'(PREFETCH_DEPTH - 1)) ? '0 : fifo_tail + 1'b1;",
        "fifo_tail <= fifo_tail + 1'b1;",
        "the word after the last place is written where no frame takes it"),
}


def main():
    if sys.argv[1] == "--list":
        print(" ".join(MUTANTS))
        return
    name, folder = sys.argv[1], Path(sys.argv[2])
    if name not in MUTANTS:
        sys.exit(f"unknown mutant {name}, one of {' '.join(MUTANTS)}")
    file_name, text, replacement, _ = MUTANTS[name]
    path = folder / file_name
    source = path.read_text()
    if source.count(text) != 1:
        sys.exit(f"mutant {name}: the text to replace is not found once in {file_name}")
    path.write_text(source.replace(text, replacement))


if __name__ == "__main__":
    main()
