#!/usr/bin/env python3
import math
import pathlib

HERE = pathlib.Path(__file__).resolve().parent


def write_table(module, purpose, formula, index_width, value_width, values):
    lines = [
        f"// {purpose}, written by make_tables.py.",
        f"module {module} (",
        f"  input  logic [{index_width - 1}:0] index,",
        f"  output logic [{value_width - 1}:0] value",
        ");",
        "",
        f"  // {formula}",
        f"  localparam logic [{value_width - 1}:0] TABLE [{len(values)}] = '{{",
    ]
    per_line = 8
    for start in range(0, len(values), per_line):
        chunk = ", ".join(str(v) for v in values[start:start + per_line])
        last = start + per_line >= len(values)
        lines.append(f"    {chunk}{'' if last else ','}")
    lines += [
        "  };",
        "",
        "  assign value = TABLE[index];",
        "",
        "endmodule",
        "",
    ]
    (HERE / f"{module}.sv").write_text("\n".join(lines))


# LOG2 MANTISSA
log_values = [round(256 * math.log2(1 + (i + 0.5) / 64)) for i in range(64)]
write_table("plane_log_table", "Log2 mantissa table", "round(256 log2(1 + (i + 0.5) / 64))",
            6, 8, log_values)

# EXP2 MANTISSA
exp_values = [round(32768 * 2 ** (i / 256)) for i in range(256)]
write_table("plane_exp_table", "Exp2 mantissa table", "round(32768 2^(i / 256))",
            8, 16, exp_values)

# RECIPROCAL SEED
recip_values = [round(32768 * 128 / (64 + i + 0.5)) for i in range(64)]
write_table("plane_recip_table", "Reciprocal seed table", "round(2^22 / (64 + i + 0.5))",
            6, 16, recip_values)
