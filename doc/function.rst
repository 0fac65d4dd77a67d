Function
========

This page defines the arithmetic of Cinnamon-BDOF bit for bit. The reference
model (model/) and the RTL both follow it, and the testbench compares every
output sample with the model.

Notation
--------

All shifts written ``>>`` on signed values are arithmetic (they round towards
minus infinity). ``clip3(lo, hi, x)`` is ``min(max(x, lo), hi)``, applied in
that order, so a range with ``lo > hi`` gives ``hi``. ``bitlen(x)`` of a
positive integer is the position of its leading one plus one (``bitlen(1) = 1``,
``bitlen(1024) = 11``).

For list ``k`` (0 or 1):

* ``R_k[y][x]``, ``0 <= y, x <= 22``, is the reference tile (10-bit unsigned).
  Block sample ``(i, j)`` at integer motion sits at ``R_k[i+3][j+3]``, so the
  8-tap window of row ``i`` covers tile rows ``i`` to ``i+7``.
* ``P_k[y][x]``, ``0 <= y, x <= 17``, is the initial prediction (14-bit
  unsigned). Block sample ``(i, j)`` sits at ``P_k[i+1][j+1]``.

Block samples are ``(i, j)`` with ``0 <= i, j <= 15`` (row, column). Subblock
``(u, v)`` covers rows ``4u`` to ``4u+3`` and columns ``4v`` to ``4v+3``, and its
index is ``s = 4u + v``.

Command fields
--------------

The command word gives, for each block, the mode, the four phases
``ph0x, ph0y, ph1x, ph1y`` (0 to 15, in 1/16 sample), the motion limit
``lim`` (0 to 15, in 1/16 sample) and the clip range ``lo``, ``hi``
(10 bits each). The regularization term ``lambda`` (16 bits) and the adaptive
threshold ``thr`` (4 bits) come from the registers LAMBDA and THRESH, as they
stood when the command was accepted. The field layout is in the interface
specification.

Gradients and correlation sums
------------------------------

For each block sample ``(i, j)``::

    gx_k = (P_k[i+1][j+2] >> 6) - (P_k[i+1][j] >> 6)        range -255..255
    gy_k = (P_k[i+2][j+1] >> 6) - (P_k[i][j+1] >> 6)
    a    = (gx_0 + gx_1) >> 1                                range -255..255
    b    = (gy_0 + gy_1) >> 1
    d    = (P_1[i+1][j+1] >> 4) - (P_0[i+1][j+1] >> 4)       range -1023..1023

For each subblock the five sums run over its 16 samples:

=========  ===========  ==================  ==========================
sum        definition   range               width
=========  ===========  ==================  ==========================
``Saa``    sum of a*a   0..1,040,400        20 bits unsigned
``Sab``    sum of a*b   +-1,040,400         21 bits signed
``Sbb``    sum of b*b   0..1,040,400        20 bits unsigned
``Sad``    sum of a*d   +-4,173,840         23 bits signed
``Sbd``    sum of b*d   +-4,173,840         23 bits signed
=========  ===========  ==================  ==========================

Solver
------

The refined motion ``(vx, vy)`` of a subblock, in 1/16 sample, is the
regularized least-squares solution of ``d = v . (a, b)`` scaled by 8, computed
as follows::

    A = Saa + lambda            C = Sbb + lambda            (22 bits unsigned)
    B = Sab                     E = Sad                     F = Sbd

    n  = max(0, bitlen(max(A, C)) - 15)       (n = 0 when A = C = 0)
    A' = A >> n      C' = C >> n      B' = B >> n           (each fits 16 bits signed)
    E' = sat16(E >> n)               F' = sat16(F >> n)     sat16 clips to -32768..32767

    det = A'*C' - B'*B'                                     (32 bits signed)
    nx  = C'*E' - B'*F'                                     (32 bits signed)
    ny  = A'*F' - B'*E'

If ``det <= 0`` the motion is ``(0, 0)``. Otherwise, with ``L = bitlen(det)``::

    idx = (det >> (L - 7)) & 63      when L >= 7
    idx = (det << (7 - L)) & 63      when L < 7
    T   = recip[idx]                 recip[i] = (2^21 + 64 + i) / (2 * (64 + i)), integer division
    vx  = clip3(-lim, lim, (nx * T + 2^(9 + L)) >> (10 + L))
    vy  = clip3(-lim, lim, (ny * T + 2^(9 + L)) >> (10 + L))

``recip`` holds ``2^20 / (64 + i)`` rounded half up (16384 for ``i = 0``,
8257 for ``i = 63``), so ``T * 2^-(13 + L)`` approximates ``1 / det`` and
the products above equal ``8 * nx / det`` rounded. The product ``nx * T`` needs
47 bits.

Example: a subblock with ``a = 10``, ``b = 0`` and ``d = 5`` at every sample,
and ``lambda = 1``, gives ``A = 1601``, ``C = 1``, ``B = F = 0``, ``E = 800``,
``n = 0``, ``det = 1601``, ``nx = 800``, ``L = 11``, ``idx = 36``,
``T = 10486`` and ``vx = (8,388,800 + 2^20) >> 21 = 4``, which is
``8 * d / a``.

Output sample
-------------

Each subblock is produced in one of two ways.

**Corrected** (bi-average and gradient-correction modes, and adaptive
subblocks at or under the threshold). With ``p0 = P_0[i+1][j+1]`` and
``p1 = P_1[i+1][j+1]``::

    c   = vx * (gx_0 - gx_1) + vy * (gy_0 - gy_1)           range +-15,300
    out = clip3(lo, hi, (p0 + p1 + c + 16) >> 5)

In bi-average mode ``c = 0``. The motion is still computed for every subblock
in every mode, but only the correcting modes use it.

**Re-interpolated** (re-interpolation mode, and adaptive subblocks whose
``max(|vx|, |vy|) > thr``). Each list's phase moves by half the motion, list 0
forward and list 1 back, and stays on the same integer sample::

    hx = vx >> 1              hy = vy >> 1
    q0x = clip3(0, 15, ph0x + hx)     q0y = clip3(0, 15, ph0y + hy)
    q1x = clip3(0, 15, ph1x - hx)     q1y = clip3(0, 15, ph1y - hy)

For subblock ``(u, v)`` and list ``k`` with phases ``(qx, qy)``, the horizontal
pass runs over the 11 tile rows ``y = 4u .. 4u+10`` and the four columns
``j = 4v .. 4v+3``, and the vertical pass gives the four rows
``i = 4u .. 4u+3``::

    H_k[y][j] = (sum over t = 0..7 of F[qx][t] * R_k[y][j+t]) >> 2      range -6138..22506
    Q_k[i][j] = (sum over t = 0..7 of F[qy][t] * H_k[i+t][j]) >> 6      range -16880..33247
    out       = clip3(lo, hi, (Q_0[i][j] + Q_1[i][j] + 16) >> 5)

At phase 0 both passes reduce to ``Q = 16 * R``, the 14-bit scale of the
initial predictions.

The filter ``F[phase][tap]`` (taps 0 to 7, coefficients sum to 64):

=====  ==================================
phase  taps
=====  ==================================
0      0, 0, 0, 64, 0, 0, 0, 0
1      0, 1, -3, 63, 4, -2, 1, 0
2      -1, 2, -5, 62, 8, -3, 1, 0
3      -1, 3, -8, 60, 13, -4, 1, 0
4      -1, 4, -10, 58, 17, -5, 1, 0
5      -1, 4, -11, 52, 26, -8, 3, -1
6      -1, 3, -9, 47, 31, -10, 4, -1
7      -1, 4, -11, 45, 34, -10, 4, -1
8      -1, 4, -11, 40, 40, -11, 4, -1
9      -1, 4, -10, 34, 45, -11, 4, -1
10     -1, 4, -10, 31, 47, -9, 3, -1
11     -1, 3, -8, 26, 52, -11, 4, -1
12     0, 1, -5, 17, 58, -10, 4, -1
13     0, 1, -4, 13, 60, -8, 3, -1
14     0, 1, -3, 8, 62, -5, 2, -1
15     0, 1, -2, 4, 63, -3, 1, 0
=====  ==================================

Modes
-----

=====  ====================  =============================================
code   mode                  subblocks
=====  ====================  =============================================
0      bi-average            all corrected with ``c = 0``
1      gradient correction   all corrected
2      re-interpolation      all re-interpolated
3      adaptive              re-interpolated where ``max(|vx|, |vy|) > thr``,
                             corrected otherwise
=====  ====================  =============================================

The REINTERP register counts the re-interpolated subblocks of each block that
leaves the block: 16 for a re-interpolation block, the number over the
threshold for an adaptive block and none in the other two modes. An adaptive
block's count uses the THRESH that the block took at its command.
