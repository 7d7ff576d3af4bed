Run 042: second release try of release 1.5, row cut pieces moved in held rows
=============================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of 3455ca7, with row cuts five sites wide. In a
row where a station, synchronizer or revision cell stood on a column at the grid stage, that row's piece
moved right past the cell. The layout took 648 s; the fill stage's check read "row cuts: 471 pieces
clear". The tree builder made 1,962 buffers with 1,311 leaves, close to run 031's 1,956 and 1,288.

The whole sign-off passed every check up to ``rtl`` but ``electrical``, which failed on the same five
MISO capacitance items as in run 041. Its DRC decks for the front end, the back end and the wells had
ended when it was stopped by hand, 71 min in, during the density deck, since the wells deck's database
already held eight markers of ``NW.b``:

::

   wells.lyrdb: 'NW.b' 8
   edge-pair: (794.16,1016.038;794.16,1017.21)|(793.68,1017.602;793.68,1016.43)
   edge-pair: (1993.2,1008.478;1993.2,1009.65)|(1992.72,1010.042;1992.72,1008.87)

Each marker lies where the moved pieces of two rows that share an NWell stand 1.44 um apart (in the
stations' rows at 1,009 and 1,546 um, at x = 794, 1,993, 5,910 and 6,717 um). The NWell of the two rows
then has a notch 0.48 um wide, under the 0.62 um of ``NW.b``. A row whose column holds a placed cell now
stays uncut there (d7ef83b), so every piece of a column stands at the same x, and a cut beside an uncut
row leaves a notch of 1.92 um.

The extra rules then ran on this GDS (``make signoff-extra`` in the same checkout) for their front-end
part's time, beside run 043's whole sign-off. The decks started 19 min after the command, and 9 min later
the machine's memory was full, with five decks at 1.8 to 5.9 GB and the two sign-off processes. The
kernel stopped run 043's whole sign-off, and the extra rules were stopped by hand. No deck had ended, so
the front-end part's time with the cuts is still unmeasured.
