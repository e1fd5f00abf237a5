import shutil
import struct
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
CASE = CASES / "library_names"

KIT_CELLS = ["INVx1_ASAP7_75t_R", "DFFHQNx1_ASAP7_75t_R"]
GDS_CELLS = {
    "tdc": ["tdc", "VIA_VIA12", "VIA_via8_9_88_120_1_1_114_114", "INVx1_ASAP7_75t_R", "fakeram_256x128"],
    "good": ["tdc_q128", "tdc_q128_VIA_VIA12", "tdc_q128_VIA_via8_9_88_120_1_1_114_114", "INVx1_ASAP7_75t_R",
             "fakeram_256x128"],
    "bad": ["tdc_q128", "tdc_q128_VIA_VIA12", "VIA_via8_9_88_120_1_1_114_114", "INVx1_ASAP7_75t_R",
            "fakeram_256x128"],
}


def run(*arguments):
    result = subprocess.run([sys.executable, *map(str, arguments)], cwd=ROOT, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def text(name):
    data = name.encode("ascii")
    return data + b"\0" * (len(data) % 2)


def write_gds(path, cells):
    stream = record(0x00, 0x02, struct.pack(">h", 600)) + record(0x01, 0x02, bytes(24))
    stream += record(0x02, 0x06, text("LIB")) + record(0x03, 0x05, bytes(16))
    for cell in cells:
        stream += record(0x05, 0x02, bytes(24)) + record(0x06, 0x06, text(cell)) + record(0x07, 0x00)
    path.write_bytes(stream + record(0x04, 0x00))


def levels(tmp_path, pair):
    for level, source in (("tdc", "good"), ("tdc_q128", pair)):
        shutil.copytree(CASE / source / level, tmp_path / level)
        write_gds(tmp_path / level / f"{level}.gds", GDS_CELLS["tdc" if level == "tdc" else pair])
    write_gds(tmp_path / "kit.gds", KIT_CELLS)
    return ["--level", f"tdc={tmp_path / 'tdc'}", "--level", f"tdc_q128={tmp_path / 'tdc_q128'}",
            "--kit-lef", CASE / "kit" / "cells.lef", "--tech-lef", CASE / "kit" / "tech.lef",
            "--kit-gds", tmp_path / "kit.gds"]


# clashes
def test_library_names_passes_a_good_pair(tmp_path):
    status, output = run("checks/library_names.py", *levels(tmp_path, "good"))
    assert status == 0, output
    assert output.splitlines()[-1] == ("PASS library_names: 20 names of tdc (10), tdc_q128 (10) read, "
                                       "none defined by two levels outside the kit and the macros")


def test_library_names_finds_names_both_levels_define(tmp_path):
    status, output = run("checks/library_names.py", *levels(tmp_path, "bad"))
    assert status == 1, output
    assert "tdc, tdc_q128: cell VIA_via8_9_88_120_1_1_114_114 (gds cell in both)" in output
    assert "tdc, tdc_q128: cell tdc_sync (module in both)" in output
    assert "tdc, tdc_q128: library tdc_TT (liberty library in both)" in output
    assert "tdc, tdc_q128: via via2_3_120_288_1_2_58_58 (lef via in both)" in output
    assert output.splitlines()[-1].startswith("FAIL library_names: 4 names defined by two levels")


def test_library_names_allows_kit_cells_and_macros(tmp_path):
    arguments = levels(tmp_path, "bad")
    status, output = run("checks/library_names.py", *arguments)
    assert status == 1, output
    for name in ("INVx1_ASAP7_75t_R", "fakeram_256x128", "VIA12 ", "asap7sc7p5t"):
        assert name not in output

    status, output = run("checks/library_names.py", *arguments, "--macro", "fakeram7_128x64")
    assert "tdc, tdc_q128: cell fakeram_256x128 (gds cell in both)" in output


# views that can't be read
@pytest.mark.parametrize("pattern, message", [
    ("tdc_q128.gds", "no GDS"), ("tdc_q128.lef", "no LEF"), ("tdc_q128.v", "no netlist"),
    ("tdc_q128_*.lib", "no Liberty file tdc_q128_*.lib"),
])
def test_library_names_fails_on_a_missing_view(tmp_path, pattern, message):
    arguments = levels(tmp_path, "good")
    for path in (tmp_path / "tdc_q128").glob(pattern):
        path.unlink()
    status, output = run("checks/library_names.py", *arguments)
    assert status == 1, output
    assert f"FAIL library_names: {message}" in output


def test_library_names_fails_on_a_truncated_gds(tmp_path):
    arguments = levels(tmp_path, "good")
    gds = tmp_path / "tdc_q128" / "tdc_q128.gds"
    data = gds.read_bytes()
    gds.write_bytes(data[:len(data) - 9])
    status, output = run("checks/library_names.py", *arguments)
    assert status == 1, output
    assert "without an ENDLIB record" in output

    gds.write_bytes(b"\0\0" + data[2:])
    status, output = run("checks/library_names.py", *arguments)
    assert status == 1, output
    assert "has a record of 0 bytes at byte 0" in output


def test_library_names_fails_without_a_kit_file(tmp_path):
    status, output = run("checks/library_names.py", *levels(tmp_path, "good"), "--kit-lef", tmp_path / "none.lef")
    assert status == 1, output
    assert f"FAIL library_names: no kit LEF {tmp_path / 'none.lef'}" in output


def test_library_names_fails_on_cut_lef_and_liberty(tmp_path):
    arguments = levels(tmp_path, "good")
    lef = tmp_path / "tdc" / "tdc.lef"
    text = lef.read_text()
    lef.write_text(text[:text.index("END core_clk")])
    status, output = run("checks/library_names.py", *arguments)
    assert status == 1, output
    assert f"FAIL library_names: {lef} ends inside MACRO tdc" in output

    lef.write_text(text)
    liberty = tmp_path / "tdc_q128" / "tdc_q128_shift_TT.lib"
    text = liberty.read_text()
    liberty.write_text(text[:text.index("related_pin")])
    status, output = run("checks/library_names.py", *arguments)
    assert status == 1, output
    assert f"FAIL library_names: {liberty} ends with 4 groups open" in output
