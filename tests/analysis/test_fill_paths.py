#!/usr/bin/env python3
# Report parser of the fill path analysis

import os
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "analysis"))
import fill_paths  # noqa: E402

REPORT = """\
Startpoint: rst_n (input port clocked by clk_core)
Endpoint: beam_data_q[7]$_DFF_PN0_
          (recovery check against rising-edge clock clk_core)
Path Group: asynchronous
Path Type: max
Corner: slow

Fanout      Cap     Slew    Delay     Time   Description
---------------------------------------------------------------------------------
                            0.000    0.000   clock clk_core (rise edge)
                            0.000    0.000   clock source latency
     3    0.134    0.124    0.071    0.071 ^ clk_core (in)
                                             clk_core (net)
                   0.086    0.005    1.110 ^ g_chan[2].u_chan.u_regs.reg_rdata[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                            2.631    3.741 ^ input external delay
     1    0.067    0.069    0.040    3.781 ^ rst_n (in)
                                             rst_n (net)
                   0.070    0.007    3.788 ^ rebuffer2134/A (sg13g2_buf_16)
     5    0.063    0.046    0.137    3.925 ^ rebuffer2134/X (sg13g2_buf_16)
                                             net2134 (net)
                   0.046    0.004    3.929 ^ beam_data_q[7]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                     3.929   data arrival time

                            6.578    6.578   clock clk_core (rise edge)
                            0.000    6.578   clock source latency
     3    0.134    0.124    0.064    6.642 ^ clk_core (in)
                                             clk_core (net)
                   0.081    0.000    7.998 ^ beam_data_q[7]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                           -0.200    7.798   clock uncertainty
                            0.000    7.798   clock reconvergence pessimism
                           -0.212    7.586   library recovery time
                                     7.586   data required time
---------------------------------------------------------------------------------
                                     7.586   data required time
                                    -3.929   data arrival time
---------------------------------------------------------------------------------
                                     3.657   slack (MET)

"""


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        # Parse a sound report
        paths = fill_paths.parse_report(write(folder, "sound.rpt", REPORT))
        path = paths[0]
        good = (len(paths) == 1 and path.slack == 3.657 and path.launch == 3.741
                and [cell["name"] for cell in path.cells] == ["rebuffer2134", "beam_data_q[7]$_DFF_PN0_"]
                and [(net["name"], net["cap"]) for net in path.nets] == [("rst_n", 0.067), ("net2134", 0.063)])
        print(f"{'PASS' if good else 'FAIL'} sound report: {len(paths)} path, slack {path.slack}, "
              f"{len(path.cells)} cells, {len(path.nets)} nets", flush=True)
        failed += not good

        # Mangle one line of each kind inside the path
        mangled = {
            "pin row": ("0.046    0.137    3.925 ^ rebuffer2134/X", "0.046    0.1x7    3.925 ^ rebuffer2134/X"),
            "net row": ("net2134 (net)", "net2134 (nett)"),
            "note row": ("library recovery time", "library recovery tim"),
            "slack row": ("3.657   slack (MET)", "3.657   slack"),
        }
        for label, (old, new) in mangled.items():
            try:
                fill_paths.parse_report(write(folder, "broken.rpt", REPORT.replace(old, new)))
                print(f"FAIL mangled {label}: parsed without an error", flush=True)
                failed += 1
            except fill_paths.ReportError as error:
                print(f"PASS mangled {label}: {error}", flush=True)
    print(f"{failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
