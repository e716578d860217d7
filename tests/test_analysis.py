# The analysis abstract and layout of the top's bump-fed runs
# (checks/ir_landings.py abstract) and the configuration that replaces the
# base's files with them (checks/ir_bumps.py config --replace), on a small
# layout written here: one block with two M6 pins a net, two M7 straps a net
# landing on them, and M8 and M9 straps over it.

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]

LEF = """VERSION 5.8 ;
MACRO wga_tile
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 1 0.1 1.1 ;
    END
  END a
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.5 2.0 9.5 2.3 ;
        RECT 0.5 7.0 9.5 7.3 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.5 4.0 9.5 4.3 ;
        RECT 0.5 9.0 9.5 9.3 ;
    END
  END VSS
  OBS
    LAYER M5 ;
      RECT 0 0 10 10 ;
  END
END wga_tile
END LIBRARY
"""

DEF = """VERSION 5.8 ;
DESIGN wga_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
COMPONENTS 1 ;
    - u_tile_r0_c0 wga_tile + FIXED ( 10000 10000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 13000 1000 ) ( 13000 29000 )
      NEW M7 544 + SHAPE STRIPE ( 17000 1000 ) ( 17000 29000 )
      NEW M8 2000 + SHAPE STRIPE ( 11000 15000 ) ( 29000 15000 )
      NEW M9 2000 + SHAPE STRIPE ( 15000 1000 ) ( 15000 29000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 14000 1000 ) ( 14000 29000 )
      NEW M7 544 + SHAPE STRIPE ( 18000 1000 ) ( 18000 29000 )
      NEW M8 2000 + SHAPE STRIPE ( 1000 15000 ) ( 9000 15000 )
      NEW M9 2000 + SHAPE STRIPE ( 5000 1000 ) ( 5000 29000 ) ;
END SPECIALNETS
END DESIGN
"""


def landings_table(path, shares):
    """A table as em.py --landing-currents writes it, with the given currents by landing."""
    lines = ["net\tx_um\ty_um\tcurrent_ua"]
    for (net, x, y), ua in shares.items():
        lines.append(f"{net}\t{x:.4f}\t{y:.4f}\t{ua:.3f}")
    path.write_text("\n".join(lines) + "\n")


def run(*args):
    return subprocess.run([sys.executable, *map(str, args)], cwd=ROOT, capture_output=True, text=True)


@pytest.fixture
def layout(tmp_path):
    (tmp_path / "tile.lef").write_text(LEF)
    (tmp_path / "top.def").write_text(DEF)
    return tmp_path


def abstract(layout, weights=None):
    args = ["checks/ir_landings.py", "abstract", "--def", layout / "top.def", "--lef", layout / "tile.lef",
            "--out", layout / "analysis.lef", "--out-def", layout / "analysis.def"]
    if weights:
        args += ["--weights", weights]
    return run(*args)


def pins(text, net):
    return [line.split()[1] for line in text.splitlines() if line.strip().startswith(f"PIN {net}_L")]


def test_one_pin_a_landing(layout):
    result = abstract(layout)
    assert result.returncode == 0, result.stdout + result.stderr
    lef = (layout / "analysis.lef").read_text()
    # two straps land on each of two shapes of each net
    assert len(pins(lef, "VDD")) == 4 and len(pins(lef, "VSS")) == 4
    assert "PIN VDD\n" not in lef and "PIN a" in lef and "OBS" in lef
    layout_text = (layout / "analysis.def").read_text()
    assert layout_text.count("( * VDD_L") == 4 and layout_text.count("( * VSS_L") == 4


def test_pins_follow_the_shares(layout):
    shares = {}
    for net, ys in (("VDD", (2.15, 7.15)), ("VSS", (4.15, 9.15))):
        for x in (3.0, 7.0) if net == "VDD" else (4.0, 8.0):
            for y in ys:
                shares[net, x, y] = 10.0
    shares["VDD", 3.0, 2.15] = 70.0
    landings_table(layout / "landings.tsv", shares)
    result = abstract(layout, layout / "landings.tsv")
    assert result.returncode == 0, result.stdout + result.stderr
    lef = (layout / "analysis.lef").read_text()
    # 8 pins a landing on average: VDD's shares 70, 10, 10, 10 of 100 give 22, 3, 3, 3
    assert len(pins(lef, "VDD")) == 31 and len(pins(lef, "VSS")) == 32


def test_weights_of_other_landings_fail(layout):
    landings_table(layout / "landings.tsv", {("VDD", 1.0, 1.0): 10.0, ("VSS", 1.0, 1.0): 10.0})
    result = abstract(layout, layout / "landings.tsv")
    assert result.returncode != 0
    assert "CHECK ir_landings FAIL" in result.stdout


def test_replace_needs_the_base_path(layout):
    base = layout / "base.toml"
    base.write_text('include = "x.toml"\n[files]\ndef = "build/top.def"\n[[macro]]\nlef = "build/tile.lef"\n')
    out = layout / "bumps.toml"
    common = ["checks/ir_bumps.py", "config", "--def", layout / "top.def", "--pitch", "10", "--pad", "5",
              "--base", base, "--out", out]
    good = run(*common, "--replace", "build/tile.lef=an.lef", "--replace", "build/top.def=an.def")
    assert good.returncode == 0, good.stdout + good.stderr
    text = out.read_text()
    assert 'lef = "an.lef"' in text and 'def = "an.def"' in text and "include" in text
    bad = run(*common, "--replace", "build/other.lef=an.lef")
    assert bad.returncode != 0 and "CHECK ir_bumps FAIL" in bad.stdout
