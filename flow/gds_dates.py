# Rewrite a GDS without the dates of its writing
#
# KLayout stamps each library and cell with the time of writing, so the same
# database streamed twice gives two GDS files, and sign-off's levels check
# then asks for a new run of the block. Run with klayout -zz -rd gds_file=F.
import pya

layout = pya.Layout()
layout.read(gds_file)
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
