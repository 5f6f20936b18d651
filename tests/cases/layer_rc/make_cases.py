#!/usr/bin/env python3
"""Write the layer RC fit cases: nets with exact figures on four layers, and two broken copies."""
import random
from pathlib import Path

HEADER = ("net,type,cap_f,res_ohm,Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5,"
          "TopVia1,TopMetal1,TopVia2,TopMetal2")
CAP = {"Metal2": 0.15e-15, "Metal3": 0.20e-15, "Metal4": 0.19e-15, "Metal5": 0.20e-15}
RES = 0.44
VIA = 20.0


def main():
    folder = Path(__file__).parent
    random.seed(7)
    good = [HEADER]
    negative = [HEADER]
    for index in range(40):
        lengths = {metal: round(random.uniform(0, 300), 3) for metal in CAP}
        vias = [random.randint(1, 6) for _ in range(4)]
        cap = sum(CAP[metal] * lengths[metal] for metal in CAP)
        res = RES * sum(lengths.values()) + VIA * sum(vias)
        kind = "clock" if index % 5 == 0 else "signal"
        tail = (f"0,{vias[0]},{lengths['Metal2']},{vias[1]},{lengths['Metal3']},{vias[2]},"
                f"{lengths['Metal4']},{vias[3]},{lengths['Metal5']},0,0,0,0")
        good.append(f"n{index},{kind},{cap:.6e},{res:.6e},{tail}")
        # Capacitance that falls with Metal4 length
        falling = cap - 2 * CAP["Metal4"] * lengths["Metal4"]
        negative.append(f"n{index},{kind},{falling:.6e},{res:.6e},{tail}")
    (folder / "good.csv").write_text("\n".join(good) + "\n")
    (folder / "negative.csv").write_text("\n".join(negative) + "\n")
    # The Metal5 column left out
    column = HEADER.split(",").index("Metal5")
    no_metal5 = [",".join(f for i, f in enumerate(line.split(",")) if i != column) for line in good]
    (folder / "no_metal5.csv").write_text("\n".join(no_metal5) + "\n")


if __name__ == "__main__":
    main()
