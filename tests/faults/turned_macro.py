# Deliberate test fault: the first bank SRAM at R0 in the final layout is turned to MY in place.
import os
import re
import subprocess
import sys

final = subprocess.run(["make", "--no-print-directory", "-s", "final-name"],
                       check=True, capture_output=True, text=True).stdout.strip()
layout = f"{final}.def"
with open(layout) as handle:
    text = handle.read()

# DEF calls R0 N and MY FN. A mirror about the macro's own axis keeps its box.
bank = re.search(r"^(\s*- (\S+) fakeram_256x64 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)) N ;", text, re.M)
if not bank:
    sys.exit(f"no bank SRAM at R0 in {layout}")
text = text[:bank.start()] + bank.group(1) + " FN ;" + text[bank.end():]

# A new file in place of the old, in case the copy shares it with the original
with open(layout + ".fault", "w") as handle:
    handle.write(text)
os.replace(layout + ".fault", layout)
print(f"turned {bank.group(2).replace(chr(92), '')} from R0 to MY in {layout}")
