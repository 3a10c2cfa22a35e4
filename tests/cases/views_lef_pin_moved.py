import pathlib
import re
import sys

# One scan input is one M4 track (0.048 um) higher than in the released
# abstract. It stays on the west edge and on M4, so only the comparison with
# the reference LEF can see it.
view = pathlib.Path(sys.argv[1]) / "laxfield_ctx.lef"
text = view.read_text()
pin = re.search(r"  PIN scan_in\[8\]\n(.*?)  END scan_in\[8\]\n", text, re.S)
if not pin:
    sys.exit("no pin scan_in[8] in the abstract")


def moved(rectangle):
    left, bottom, right, top = (float(value) for value in rectangle.group(2).split())
    numbers = " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in (left, bottom + 0.048, right, top + 0.048))
    return f"{rectangle.group(1)}{numbers} ;"


body, count = re.subn(r"(\s+RECT\s+)(\S+ \S+ \S+ \S+) ;", moved, pin.group(1))
if count != 1 or "LAYER M4 ;" not in body:
    sys.exit("scan_in[8] is not a single M4 rectangle")
view.unlink()
view.write_text(text[: pin.start(1)] + body + text[pin.end(1) :])
