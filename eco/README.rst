SATURATION ECO sources
======================

Release 1.2 adds the SATURATION register to release 1.1 as a functional ECO
on its routed database. The released RTL, testbench, model and vectors stay
as they are, and the change to them is kept here as one patch.

Contents
--------

============================  ===========================================================
file                          contents
============================  ===========================================================
saturation.patch              the release 1.2 change to design.json, rtl/, tb/, model/ and
                              tests/, applied with ``patch -p1`` from the project's root
make_patch.sh                 remakes saturation.patch from an edited copy
============================  ===========================================================

Applying the patch
------------------

``make saturation-source`` copies design.json, rtl/, tb/, model/ and tests/
into build/saturation/src, applies saturation.patch to the copy and writes
build/saturation/design.json, which names the copy's files from the
project's root. The ECO's synthesis, its stages and signoff/fulmar_rzf_eco.toml
all read that design description. The copy is made again only when the
content of the patch or of one of the released files changes.

If build/saturation/src is a symbolic link, make treats it as your working
copy. It is used as it stands, and neither replaced nor patched.

Changing the patch
------------------

Edit a patched copy, either build/saturation/src or a copy of your own that
holds design.json, rtl/, tb/, model/ and tests/. Then write the patch again
from the project's root:

.. code-block:: sh

   eco/make_patch.sh build/saturation/src

The script compares each of those parts of the copy with the project's own
files and writes eco/saturation.patch. Files that tools leave beside the
sources (``__pycache__``, ``*.pyc``, ``obj_dir``, waveforms and logs) are
left out. The file headers carry no dates, except the epoch date that marks
an added or removed file, so the patch changes only when the content does.
A second argument writes the patch elsewhere, to compare it with the
committed one before you replace it.

Note that make replaces a copy that is not a link whenever the patch or one
of the released files changes, so remake the patch from your edits before
you change either.
