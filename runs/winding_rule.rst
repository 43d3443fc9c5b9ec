Tile: the winding of thin triangles
===================================

A front-facing sliver was delivered with the back-facing winding. The
block is configured with a 1,000 by 1,000 pixel viewport (scale and offset
500.0, half pixel 0.001) and offered one triangle whose vertices v0 and v2
lie on one eye ray and project to pixel position (738.582, 142.001), less
than 10^-5 pixel apart, while v1 projects 7 pixels away. The record came
out on port 1 with flags 0x40 (back_facing), det 0xB5B10DF0 (-1.32e-6) and
every a, b and c negated, so the dilated edge 1 was negative at the centre
of the pixel that holds v1, and cull mode 1 culled the triangle.

Cause
-----

The winding came from the sign of the determinant operation's exact value,
``w0*c0 + w1*c1 + p``, which is formed from the rounded c coefficients and
the rounded ``p = nearest(w2*c2)``. Here ``w0*c0`` (about -62.39) and ``w2*c2``
(about +62.39) cancel, and the rounding errors of c0, c2 and p exceed the
vertices' determinant, +4.94e-7. The specification prescribed that rule, so
the model and the RTL agreed bit for bit and no test had seen it.

An exact determinant of three binary32 vertices needs a sum of six triple
products over the whole exponent range, which neither the fused unit's two
idle slots nor the tile's fixed outline can hold. The rule therefore takes
the winding from the determinant only where its sign is provably the
vertices'.

Fix
---

The specification (*Winding*, *Winding and dilation*, *Culling*,
*Outcome*) now derives a bound: with ``t_i = e(w_i) + e(c_i) - 23`` for each
nonzero ``w_i``, ``t_3 = e(p) - 24`` and T the largest, ``|D - V| < 2^(T+2)``,
so the winding is certain when ``e(det) >= T + 3``. It is also certain when
c0, c1, c2 and p are exact, since V is then D. A triangle whose winding is
not certain, or one of whose nine coefficients flushed to zero, is box-only:
its coefficients are all +0, its box alone bounds its coverage, it is culled
only by cull mode 3, which culls every triangle, and the overflow of its
discarded dilations is not used. A repeated vertex or an exactly computed
zero determinant is zero area.

The tile forms T from the exponents of w, c0, c1, c2 and p as p leaves the
fused unit, collects the exact and flushed flags of the first eleven
operations (the fused unit has a new ``out_exact`` output), compares the
vertices pairwise at capture, and zeroes a box-only record's coefficients.
The schedule, the dilations' timing and the 16-cycle start are as before.
The synthesized tile grew from 29,453 to 30,048 cells.

A fifth review of the rule (cases W1 to W7 of *Boiro-TSU design review*)
checked the bound on 441,928 triangles in exact arithmetic, none certain
with the wrong sign, and found the flushed-coefficient loss, cull mode 3,
the dilation overflow and the boundary rounding, which the rules above and a
half-pixel margin of 2^-22 now cover.

Tests
-----

``+test=sliver`` holds the case under cull modes 0 and 1 and twelve more
slivers. It checks every record bit for bit against the model and
evaluates each delivered edge function at the centre of every pixel that
the exact triangle touches. On the RTL before the fix (commit d4ab32d) it
fails:

.. code-block:: text

   ERROR cycle 451 rclk 63: port 1, accepted triangle 0 (line 0 of sliver): edge 1 is
     -2.26365e-10 at the centre of pixel (739, 141), which the triangle touches (10 negative of 36 values)
   ERROR cycle 451 rclk 63: port 1, accepted triangle 0 (line 0 of sliver): a0 3ffb823a (expected 00000000)
     b0 4082e19f (expected 00000000) c0 3fff9b68 (expected 00000000) ... flags 00000040 (expected 00000000)

On the fixed RTL all twelve bench runs pass in Verilator and in the
four-state simulator. The special set gained cases for each branch (the
bound at T + 2 and T + 3 with each term the largest, zero w, c, p and det,
exactness of each of c0, c1, c2 and p, each of the nine coefficients
flushed, exact collinear triangles, dilation overflow, every cull mode),
and fifteen hand-made RTL faults on the new branches each failed the
special run. The fused unit's bench checks ``out_exact`` on 4.4 million
vectors.
