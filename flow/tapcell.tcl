# Rows stop 3 um short of each macro. With the default cut, rows ended 2.08 um beside and 2.18 um
# below or above a macro, and the p-well between the macro's n-well and the n-well of the cells
# beside it was 1.66 um wide, under the deck's 1.8 um (NW.b1, run route-2, at the east macros'
# west edges and the west macros' pin edges).
cut_rows -halo_width_x 3 -halo_width_y 3
