# Deliberate test fault: every third RVT logic cell of the final layout becomes its SLVT twin.
import os
import re
import subprocess

final = subprocess.run(["make", "--no-print-directory", "-s", "final-name"],
                       check=True, capture_output=True, text=True).stdout.strip()
layout = f"{final}.def"
with open(layout) as handle:
    text = handle.read()

# Only the COMPONENTS section names masters; taps, fill and decap count nowhere.
start = text.index("\nCOMPONENTS ")
finish = text.index("\nEND COMPONENTS", start)
count = 0


def swap(match):
    global count
    count += 1
    if count % 3:
        return match.group(0)
    return f"{match.group(1)}_ASAP7_75t_SL "


section = re.sub(r"(?m)(?<=^    - )(?!\S+ (?:TAPCELL|FILLER|DECAP))(\S+ \w+)_ASAP7_75t_R ", swap, text[start:finish])
text = text[:start] + section + text[finish:]
if count < 3:
    raise SystemExit(f"no RVT logic cell in {layout}")

with open(layout + ".fault", "w") as handle:
    handle.write(text)
os.replace(layout + ".fault", layout)
print(f"{count // 3} of {count} RVT logic cells swapped to SLVT in {layout}")
