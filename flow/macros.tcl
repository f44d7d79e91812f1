# ----------------------------------------------------------------------
# macros.tcl  Macro slots of the two rows, by instance name
# ----------------------------------------------------------------------
# Rows run west to east from the channel at the west core edge. The
# instances that a pattern matches are sorted by name (numbers in
# order) and the listed members of that order are taken, so each slot
# names its macro once. Consecutive macros of a row form back-to-back
# pairs, pins outward.

#                 row    group     master              instance pattern          members
set macro_slots {
                  north  filter    fakeregfile_128x64  {^filter\..*\.macro$}    {0 1}
                  north  xlate     fakeram_256x64      {^cache\..*\.macro$}     {0 1 2 3}
                  north  context   fakeregfile_128x64  {^contexts\..*\.macro$}  {0 1 2 3}
                  south  payload   fakeregfile_128x64  {^payload\..*\.macro$}   {0 1 2 3 4 5 6 7}
                  south  context   fakeregfile_128x64  {^contexts\..*\.macro$}  {4 5 6 7}
}

# Orientations: north macros keep their pins low (toward the logic
# band), south macros are flipped so their pins are high. The first of
# a pair faces west, the second east.
set macro_orient {
    north {R0 MY}
    south {MX R180}
}
