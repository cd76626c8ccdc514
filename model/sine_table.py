#!/usr/bin/env python3
# Sine table and its ROM generator
import math
import sys
from pathlib import Path

TABLE_SIZE = 1024
QUARTER = TABLE_SIZE // 4
AMPLITUDE = 2047
ROM_PATH = Path(__file__).resolve().parent.parent / "rtl" / "sine_rom.sv"


def sin10(i: int) -> int:
    """2047 * sin(2 pi i / 1024), rounded half away from zero."""
    value = AMPLITUDE * math.sin(2 * math.pi * i / TABLE_SIZE)
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def cos10(i: int) -> int:
    return sin10((i + QUARTER) % TABLE_SIZE)


def folded(i: int) -> int:
    """The value that the quarter-wave ROM gives for index i."""
    quadrant = i // QUARTER
    offset = i % QUARTER
    row = offset if quadrant in (0, 2) else QUARTER - offset
    magnitude = sin10(row)
    return magnitude if quadrant < 2 else -magnitude


def rom_text() -> str:
    rows = []
    for row in range(QUARTER + 1):
        rows.append(f"      9'd{row}: magnitude_table = 11'd{sin10(row)};")
    case_items = "\n".join(rows)
    return f"""// Sine table ROM, written by model/sine_table.py
module sine_rom (
  input  logic        clk,
  input  logic        rst,
  input  logic [9:0]  index,
  output logic [11:0] value
);

  // Quarter-wave table: rows 0 to 256 of 2047 * sin(2 pi i / 1024).
  // The generator checks that folding reproduces all 1,024 points.
  logic [8:0]  row;
  logic        negative;
  logic [10:0] magnitude;
  logic        negative_late;
  logic [10:0] magnitude_table;

  // fold the index into the first quadrant
  always_ff @(posedge clk) begin
    if (rst) begin
      row <= '0;
      negative <= 1'b0;
    end else begin
      row <= index[8] ? 9'd256 - {{1'b0, index[7:0]}} : {{1'b0, index[7:0]}};
      negative <= index[9];
    end
  end

  // look up the magnitude
  always_comb begin
    case (row)
{case_items}
      default: magnitude_table = 11'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      magnitude <= '0;
      negative_late <= 1'b0;
    end else begin
      magnitude <= magnitude_table;
      negative_late <= negative;
    end
  end

  // restore the sign
  always_ff @(posedge clk) begin
    if (rst) begin
      value <= '0;
    end else begin
      value <= negative_late ? -{{1'b0, magnitude}} : {{1'b0, magnitude}};
    end
  end

endmodule
"""


def main() -> int:
    for i in range(TABLE_SIZE):
        if folded(i) != sin10(i):
            print(f"sine_table: folding fails at index {i}", file=sys.stderr)
            return 1
    ROM_PATH.write_text(rom_text())
    print(f"sine_table: wrote {ROM_PATH}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
