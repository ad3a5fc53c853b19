import sys

import klayout.db as db

# The stream writer dates every library and cell by default, so that two
# streams of one layout differ. Sign-off records a hash of each GDS, and the
# top's run needs the slice's GDS to be the one that the slice's run read.
layout = db.Layout()
layout.read(sys.argv[1])
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[2], options)
