Top: channel C width and logic in the channels
==============================================

The first top placements ran on a stand-in slice abstract of 1,480 x 1,130 um
with the slice's pins on the sides that the plan gives and TopMetal1 supply
pins at the stock 75.6 um pitch, because the slice had no placed database
yet. They were global-routed and counted with ``checks/channel_tracks.py``.

Channel C over its tracks
-------------------------

The outline generator sets channel C to a whole number of supply pitches less
the slice width, so that the top's TopMetal1 stripes continue those of slice
3. At 75.6 um that is 32 um (134 tracks). The first count failed::

    C        vertical    Metal2+Metal4      32.00     134   101  75.4%  at 1152.0 um
    channel_tracks: FAIL: channel C uses 75.4% of its tracks, over 60%

The nets at the worst cut, just below the junction of channels B and C, were
slice 2's interface, slice 3's samples, and about 17 nets of hub logic that
the placer had put inside the channel (merger registers at x 1,503 to 1,527
um). Global routing agreed: its tightest area was the top of channel C at
105%.

Cells were held to 10% density in channels A, B and C and to 25% in the strips.
That removed the hub logic from C and left 84 nets, still 62.7% of 32 um. A
stand-in with a supply pitch of 76.0 um gave a 40 um channel C (166 tracks)
and 50.6%.

The slice's real abstract (1,480.8 x 1,028.16 um, pitch 75.6 um) then gives a
channel C of 31.2 um (130 tracks). Its east-edge pins sit lower than the
stand-in's, so fewer nets run up the channel, and it passes at 45%.

==================================== ======== ======= ====== =====
run                                  C width  tracks  nets   share
==================================== ======== ======= ====== =====
stand-in, no density limit           32.0 um  134     101    75.4%
stand-in, channels at 10%            32.0 um  134     84     62.7%
stand-in, pitch 76.0 um              40.0 um  166     84     50.6%
real abstract, pitch 75.6 um         31.2 um  130     58-59  45%
==================================== ======== ======= ====== =====

What follows
------------

* The density limits in channels and strips stay in the flow.
* Channel C stays tied to the slice's TopMetal1 pitch. A slice pitch of
  76.032 um would give 39.84 um, on both the pitch and the 0.48 um track grid,
  and more room for the later capacitance rise.
* Not checked: detailed routing of the channels, and the count after the
  clock tree and timing repair.
