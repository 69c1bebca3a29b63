"""Share of routing track length that no signal wire takes, per layer, in a box of a final DEF.

usage: python3 flow/revision/tracks.py FINAL_DEF X0 Y0 X1 Y1"""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "spares"))
import defdata  # noqa: E402

# pitch and direction of each layer in the kit's technology LEF
TRACKS = {"M2": (0.036, "x"), "M3": (0.036, "y"), "M4": (0.048, "x"), "M5": (0.048, "y")}


def clipped(segment, box, direction):
    _, _, x0, y0, x1, y1 = segment
    if direction == "x":
        if not box[1] <= y0 <= box[3] or y0 != y1:
            return 0.0
        low, high = sorted((x0, x1))
        return max(0.0, min(high, box[2]) - max(low, box[0]))
    if not box[0] <= x0 <= box[2] or x0 != x1:
        return 0.0
    low, high = sorted((y0, y1))
    return max(0.0, min(high, box[3]) - max(low, box[1]))


def main():
    def_file, *corners = sys.argv[1:]
    box = tuple(float(value) for value in corners)
    layout = defdata.Layout(def_file, [])
    used = dict.fromkeys(TRACKS, 0.0)
    for segment in layout.wires(set(TRACKS)):
        pitch, direction = TRACKS[segment[1]]
        used[segment[1]] += clipped(segment, box, direction)
    width, height = box[2] - box[0], box[3] - box[1]
    print(f"box {box[0]:.2f} {box[1]:.2f} {box[2]:.2f} {box[3]:.2f}")
    print(f"{'layer':<6} {'track um':>9} {'used um':>8} {'free %':>7}")
    for layer, (pitch, direction) in TRACKS.items():
        tracks = int(height / pitch) if direction == "x" else int(width / pitch)
        length = tracks * (width if direction == "x" else height)
        print(f"{layer:<6} {length:9.0f} {used[layer]:8.0f} {100 * (1 - used[layer] / length):7.1f}")


if __name__ == "__main__":
    main()
