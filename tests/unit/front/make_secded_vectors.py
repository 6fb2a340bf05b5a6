import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import prse_secded

rng = random.Random(5)
values = [0, 0xFFFFFFFF] + [1 << i for i in range(32)] + [rng.getrandbits(32) for _ in range(222)]
with open(sys.argv[1], "w") as out:
    for data in values:
        out.write(f"{prse_secded.encode(data):010X}{data:08X}\n")
