import subprocess
import sys
from pathlib import Path

import pytest

CHAINS = Path(__file__).resolve().parent / "chains.py"

NETLIST = r"""module scan_small (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire _01_;
 wire _02_;
 wire net1;
 wire net2;

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[0]),
    .Y(net1));
 SDFHx1_ASAP7_75t_R \count_q[0]$_DFF_P_  (.CLK(clk),
    .QN(_01_),
    .D(_02_),
    .SE(scan_en),
    .SI(net1));
 SDFHx1_ASAP7_75t_R \count_q[1]$_DFF_P_  (.CLK(clk),
    .QN(_02_),
    .D(_01_),
    .SE(scan_en),
    .SI(_01_));
 BUFx2_ASAP7_75t_R output2 (.A(_02_),
    .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_R spare_g00_tie_low (.L(net2));
 SDFHx1_ASAP7_75t_R spare_g00_flop0 (.CLK(net2),
    .D(net2),
    .SE(net2),
    .SI(net2));
endmodule
"""


def run(tmp_path, spares=None):
    netlist = tmp_path / "scan_small.v"
    netlist.write_text(NETLIST)
    bench = tmp_path / "scan_tb.sv"
    command = [sys.executable, str(CHAINS), str(netlist), "--top", "scan_small", "--bench", str(bench)]
    if spares is not None:
        listing = tmp_path / "spare_flops.txt"
        listing.write_text(spares)
        command += ["--spares", str(listing)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result, bench


def test_unlisted_flop_fails(tmp_path):
    result, bench = run(tmp_path)
    assert result.returncode == 1
    assert "2 of 3 scan flops on chains 0 to 0" in result.stdout
    assert "1 off the chains and not listed: spare_g00_flop0" in result.stdout
    assert "listed spares" not in result.stdout
    assert not bench.exists()


def test_empty_list_fails(tmp_path):
    result, _ = run(tmp_path, "\n")
    assert result.returncode == 1
    assert "0 scan flops off the chains as listed spares" in result.stdout
    assert "1 off the chains and not listed: spare_g00_flop0" in result.stdout


def test_listed_spare_passes(tmp_path):
    result, bench = run(tmp_path, "\nspare_g00_flop0\n\n")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "chain  0     2 flops     2 inversions  ok" in result.stdout
    assert "1 scan flops off the chains as listed spares" in result.stdout
    text = bench.read_text()
    assert "localparam int LENGTH [CHAINS] = '{2};" in text
    assert "logic [0:0] scan_in;" in text


@pytest.mark.parametrize("spares, message", [
    ("spare_g00_flop0\ncount_q[1]$_DFF_P_\n", "1 listed but on a chain: count_q[1]$_DFF_P_"),
    ("spare_g00_flop0\nspare_g00_flop1\n", "1 listed but not a scan flop: spare_g00_flop1"),
    ("spare_g00_flop0\nspare_g00_tie_low\n", "1 listed but not a scan flop: spare_g00_tie_low"),
])
def test_bad_list_fails(tmp_path, spares, message):
    result, bench = run(tmp_path, spares)
    assert result.returncode == 1
    assert message in result.stdout
    assert not bench.exists()


def test_unreadable_list_fails(tmp_path):
    netlist = tmp_path / "scan_small.v"
    netlist.write_text(NETLIST)
    command = [sys.executable, str(CHAINS), str(netlist), "--top", "scan_small",
               "--spares", str(tmp_path / "absent.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert "spare list" in result.stderr


def test_flop_on_its_chain_passes(tmp_path):
    netlist = tmp_path / "scan_small.v"
    netlist.write_text(NETLIST)
    listing = tmp_path / "spare_flops.txt"
    listing.write_text("spare_g00_flop0\n")
    command = [sys.executable, str(CHAINS), str(netlist), "--top", "scan_small", "--spares", str(listing),
               "--on-chain", "0=count_q[1]$_DFF_P_"]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "count_q[1]$_DFF_P_ on chain 0, flop 2 of 2" in result.stdout


@pytest.mark.parametrize("wanted", ["0=spare_g00_flop0", "1=count_q[1]$_DFF_P_"])
def test_flop_off_its_chain_fails(tmp_path, wanted):
    netlist = tmp_path / "scan_small.v"
    netlist.write_text(NETLIST)
    listing = tmp_path / "spare_flops.txt"
    listing.write_text("spare_g00_flop0\n")
    command = [sys.executable, str(CHAINS), str(netlist), "--top", "scan_small", "--spares", str(listing),
               "--on-chain", wanted]
    result = subprocess.run(command, capture_output=True, text=True)
    assert result.returncode == 1
    assert f"{wanted.split('=')[1]} is not on chain {wanted.split('=')[0]}" in result.stdout
