import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from stream_gds import StreamError, stream  # noqa: E402

# klayout -zz -r flow/top/stream.py -rd def_file=DEF -rd gds_file=GDS -rd block_lefs="A.lef B.lef" \
#     -rd block_gds="A.gds B.gds"
try:
    result = stream(def_file, gds_file, lefs=block_lefs.split(), blocks=block_gds.split())
except StreamError as error:
    print(error)
    sys.exit(1)
print(f"wrote {gds_file}: {len(list(result.each_cell()))} cells")
