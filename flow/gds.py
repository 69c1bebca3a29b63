import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from stream_gds import StreamError, platform, stream  # noqa: E402

# klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS
# The banks are drawn as boxes only: their cells stay empty and the sign-off takes them as their LEF pins.
try:
    result = stream(def_file, gds_file, lefs=[os.path.join(platform, "lef", "fakeregfile_128x64.lef")],
                    empty_allowed=r"fakeregfile_.*")
except StreamError as error:
    print(error)
    sys.exit(1)
top = result.top_cell()
print(f"wrote {gds_file}: {len(list(top.each_inst()))} instances, top {top.name}")
