Revision 1 of the derivative: case format with EDGE_RULE

diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 25eb707..318632b 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -28,8 +28,9 @@ the copy's case folder::
     python3 model/gen_cases.py --window 8
 
 At that width the generator writes every case of the table below again, with
-the same scenes and the derivative's window base, and adds seven cases of its
-own (``place_0`` to ``place_3``, ``ends``, ``extremes`` and ``span``), which
+the same scenes and the derivative's window base, and adds eight cases of its
+own (``place_0`` to ``place_3``, ``ends``, ``margin``, ``extremes`` and
+``span``), which
 the test plan describes in its section on the derivative. It checks what
 each of these cases is for and fails if a case does not show it. ``--check``
 compares with the committed files, so use it only at the default width of 12.
@@ -43,8 +44,9 @@ File format
    * - Words
      - Contents
    * - 1
-     - format tag ``53470001``, or ``53470002`` for a case that sets the edge
-       threshold of revision 1
+     - format tag ``53470001``, ``53470002`` for a case that sets the edge
+       threshold of revision 1, or ``53470003`` for a case that also sets
+       ``EDGE_RULE``
    * - 1
      - stripe width X, 16 to 512
    * - 1
@@ -55,11 +57,12 @@ File format
      - frame flag, 1 when the stripe's first beat carries ``s_pix_tuser[1]``
    * - 1
      - number of configurations NCFG, 2 in format ``53470001`` and 2 to 4 in
-       format ``53470002``
-   * - 2 x NCFG or 3 x NCFG
+       the others
+   * - 2, 3 or 4 x NCFG
      - for each configuration the raw ``PENALTY`` write, then the raw
-       ``UNIQUENESS`` write, then in format ``53470002`` the raw
-       ``EDGE_THRESHOLD`` write
+       ``UNIQUENESS`` write, then in formats ``53470002`` and ``53470003`` the
+       raw ``EDGE_THRESHOLD`` write, then in format ``53470003`` the raw
+       ``EDGE_RULE`` write
    * - X x Y
      - pixels in raster order, [7:0] left luma and [15:8] right luma
    * - ceil(X / 8) x ceil(Y / 8)
@@ -71,7 +74,8 @@ File format
      - end tag ``454E4421``
 
 Configuration 0 is always the reset values (``PENALTY`` 0x00002008,
-``UNIQUENESS`` 4 and, in format ``53470002``, ``EDGE_THRESHOLD`` 255), so that
+``UNIQUENESS`` 4, ``EDGE_THRESHOLD`` 255 and ``EDGE_RULE`` 0 where the format
+carries them), so that
 you can check a stripe right after a register reset. A file in format
 ``53470001`` carries no threshold, and its expected words hold for the base and
 for revision 1 with the threshold at 255. Configuration 1 is the case's own. The raw writes are given as the
@@ -120,7 +124,8 @@ table says otherwise.
      - 12, 80, 10
    * - ``resets``
      - 32 x 16
-     - plane at 5
+     - plane at 5, in format ``53470003``, with ``EDGE_VALID`` set in
+       configuration 1
      - 7, 50, 5
    * - ``config``
      - 24 x 14
@@ -194,4 +199,7 @@ every neighbor offset in steps of 4 disparities (-2 to +2, and none for no
 overlap) where the path does not start afresh. For the edge-aware penalty it
 counts the pixels whose P2 is halved, those among them with an odd P2, the
 pixels whose step equals the threshold, and the halved pixels of the first
-output column.
+output column. For ``EDGE_RULE`` it counts the
+edge winners that the block row and the margin leave valid, whose invalid flag
+``EDGE_VALID`` therefore decides, and those that ``EDGE_VALID`` = 1 outputs as
+valid.
