# -----------------------------------------------------------------------------
# test_tables.py          Checks of the generated ROM tables
# -----------------------------------------------------------------------------

import math
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import tables  # noqa: E402

# Rows of Table 1 of FPGA Laboratory II (LED Snow), section 1.4:
# address, LN ROM, SINE ROM (9-bit code)
TABLE_1 = [
    (0,   238, 0),
    (1,   218, 2),
    (2,   208, 3),
    (3,   202, 5),
    (45,  140, 67),
    (509, 6,   508),
    (510, 4,   509),
    (511, 2,   511),
]

BENCH = """
module rom_dump;
    reg         [8:0]  address;
    reg         [9:0]  phase;
    wire        [8:0]  sqrt_log;
    wire        [8:0]  noise_sine;
    wire signed [15:0] cosine;
    wire signed [15:0] sine;
    integer            i;

    fmux_noise_rom u_noise (.address(address), .sqrt_log(sqrt_log), .sine(noise_sine));
    fmux_rotator_rom u_rotator (.phase(phase), .cosine(cosine), .sine(sine));

    initial begin
        for (i = 0; i < 512; i = i + 1) begin
            address = i;
            #1;
            $display("N %0d %0d %0d", i, sqrt_log, noise_sine);
        end
        for (i = 0; i < 1024; i = i + 1) begin
            phase = i;
            #1;
            $display("R %0d %0d %0d", i, cosine, sine);
        end
        $finish;
    end
endmodule
"""


def test_noise_tables_match_table_1():
    ln = tables.ln_table()
    sine = tables.sine_table()
    for address, ln_rom, sine_rom in TABLE_1:
        assert ln[address] == ln_rom, "LN(%d)" % address
        assert tables.sine_code(sine[address]) == sine_rom, "SINE(%d)" % address


def test_rotation_table_formula():
    table = tables.rotation_table()
    assert table[0] == (32767, 0)
    assert table[128] == (23170, 23170)
    assert table[256] == (0, 32767)
    assert table[512] == (-32767, 0)
    assert table[768] == (0, -32767)
    for phase, (cosine, sine) in enumerate(table):
        angle = 2.0 * math.pi * phase / 1024.0
        assert abs(cosine - 32767.0 * math.cos(angle)) <= 0.5
        assert abs(sine - 32767.0 * math.sin(angle)) <= 0.5


def test_committed_verilog_is_generated():
    for file_name, writer in tables.GENERATED.items():
        committed = (ROOT / "rtl" / file_name).read_text()
        assert committed == writer(), "rtl/%s differs from model/tables.py" % file_name


def test_verilog_roms_hold_the_tables(tmp_path):
    iverilog = shutil.which("iverilog")
    vvp = shutil.which("vvp")
    assert iverilog and vvp, "Icarus Verilog is needed for this check"

    bench = tmp_path / "rom_dump.v"
    bench.write_text(BENCH)
    image = tmp_path / "rom_dump.vvp"
    subprocess.run([iverilog, "-g2005", "-o", str(image), str(bench),
                    str(ROOT / "rtl" / "fmux_noise_rom.v"),
                    str(ROOT / "rtl" / "fmux_rotator_rom.v")],
                   check=True, timeout=120)
    result = subprocess.run([vvp, "-n", str(image)], check=True, timeout=120,
                            capture_output=True, text=True)

    noise = {}
    rotation = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "N":
            noise[int(fields[1])] = (int(fields[2]), int(fields[3]))
        elif len(fields) == 4 and fields[0] == "R":
            rotation[int(fields[1])] = (int(fields[2]), int(fields[3]))

    ln = tables.ln_table()
    sine = tables.sine_table()
    assert sorted(noise) == list(range(512))
    for address in range(512):
        assert noise[address] == (ln[address], tables.sine_code(sine[address])), address
    assert rotation == dict(enumerate(tables.rotation_table()))
