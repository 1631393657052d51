Release runs of release 1.0
===========================

The release runs of release 1.0 are one ``make signoff RELEASE=1`` in a clean clone of the
release commit, with ``build/`` linked to an empty folder under ``/var/cache``: both
layouts to GDS and views, the project's own checks, and a whole sign-off of each revision
with the release bars:

.. code-block:: text

   signoff run signoff/jiaxing_sch.toml -D rev=REV -j 8 --release

At the release commit itself no release run has been made yet; its results are recorded
here in the commit that follows it.
